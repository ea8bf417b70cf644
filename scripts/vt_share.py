#!/usr/bin/env python3
"""Counts the standard cells of netlists by threshold flavour and checks the SLVT share.

The first module of the first netlist is the top. A module of another netlist
that it instantiates counts once for each instance in the total.
"""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def modules_of(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        kinds = Counter(kind for kind in INSTANCE.findall(match.group(2)) if kind not in KEYWORDS)
        modules[match.group(1)] = kinds
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share in percent")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = {}
    order = []
    for path in arguments.netlists:
        found = modules_of(path)
        if not found:
            raise SystemExit(f"{path}: no module")
        order.append(next(iter(found)))
        modules.update(found)
    top = order[0]

    def own_cells(name):
        counts = Counter()
        for kind, number in modules[name].items():
            match = CELL.search(kind)
            if match and not PHYSICAL.match(kind):
                counts[FLAVOURS[match.group(1)]] += number
        return counts

    def total_cells(name):
        counts = own_cells(name)
        for kind, number in modules[name].items():
            if kind in modules and kind != name:
                for flavour, cells in total_cells(kind).items():
                    counts[flavour] += number * cells
        return counts

    rows = [(name, own_cells(name)) for name in order]
    blocks = ", ".join(f"{number} x {kind}" for kind, number in modules[top].items() if kind in modules)
    rows.append((f"total ({blocks} + {top})" if blocks else "total", total_cells(top)))

    print(f"{'level':<28} {'cells':>8} {'LVT':>8} {'RVT':>6} {'SLVT':>7} {'SLVT share':>11}")
    over = []
    for name, counts in rows:
        cells = sum(counts.values())
        share = 100.0 * counts["SLVT"] / cells if cells else 0.0
        print(f"{name:<28} {cells:>8} {counts['LVT']:>8} {counts['RVT']:>6} {counts['SLVT']:>7} {share:>10.2f}%")
        if cells == 0:
            over.append(f"{name} has no standard cells")
        elif share > arguments.limit:
            over.append(f"{name}: SLVT share {share:.2f}% over the limit of {arguments.limit:g}%")
    print("tap, filler and decap cells are not counted")
    for problem in over:
        print(f"error: {problem}", file=sys.stderr)
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
