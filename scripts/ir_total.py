#!/usr/bin/env python3
"""Adds the static IR drop of each level per supply net and checks the total.

Each report is a sign-off report.json of one level. A net's drop is read from
its ir item (drop/NET), else from the level's ir_drop_pct, the worst over its
nets. The drops of the levels add, since the slice is fed from the top's grid.
Sign-off simulates the peak workload, so the sum is scaled to the load that the
limit is given at.
"""

import argparse
import hashlib
import json
import os
import re
import sys

DROP = re.compile(r"^\s*(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)\s*%")
LAYOUT = (".def", ".gds", ".odb")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def level_drops(path, problems):
    """Net name to drop in percent, with the level's own figure under '*'."""
    if not os.path.exists(path):
        problems.append(f"{path}: no report")
        return None, {}
    with open(path) as handle:
        report = json.load(handle)
    name = report.get("name") or report.get("top") or path

    for layout, recorded in (report.get("inputs") or {}).items():
        if layout.endswith(LAYOUT) and os.path.exists(layout) and digest(layout) != recorded:
            problems.append(f"{name}: the report is of another {layout}")

    drops = {}
    figure = (report.get("figures") or {}).get("ir_drop_pct")
    if isinstance(figure, (int, float)):
        drops["*"] = float(figure)
    ir = (report.get("checks") or {}).get("ir") or {}
    for item in ir.get("items") or []:
        item_name = item.get("name", "")
        if item_name.startswith("drop/"):
            match = DROP.match(item.get("text", ""))
            if match:
                drops[item_name[len("drop/"):]] = float(match.group(1))
            else:
                problems.append(f"{name}: no drop in the item {item_name}")
    if not drops:
        problems.append(f"{name}: no ir_drop_pct figure and no drop item")
    return name, drops


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--limit", type=float, default=3.0, help="highest total drop in percent of the supply")
    parser.add_argument("--scale", type=float, default=1.25, help="load of the limit over the simulated load")
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()

    problems = []
    levels = []
    for path in arguments.reports:
        name, drops = level_drops(path, problems)
        if name is not None:
            levels.append((name, drops))
    nets = sorted({net for _, drops in levels for net in drops if net != "*"}) or ["*"]

    def drop_of(drops, net):
        return drops.get(net, drops.get("*"))

    print(f"{'level':<14}" + "".join(f"{net if net != '*' else 'worst':>10}" for net in nets))
    for name, drops in levels:
        cells = []
        for net in nets:
            value = drop_of(drops, net)
            cells.append(f"{value:>9.3f}%" if value is not None else f"{'missing':>10}")
            if value is None:
                problems.append(f"{name}: no drop for {net}")
        print(f"{name:<14}" + "".join(cells))

    if len(levels) == len(arguments.reports) and not problems:
        totals = {net: sum(drop_of(drops, net) for _, drops in levels) for net in nets}
        scaled = {net: arguments.scale * total for net, total in totals.items()}
        print(f"{'sum':<14}" + "".join(f"{totals[net]:>9.3f}%" for net in nets))
        print(f"{f'x {arguments.scale:g}':<14}" + "".join(f"{scaled[net]:>9.3f}%" for net in nets))
        for net in nets:
            if scaled[net] > arguments.limit:
                problems.append(f"{net}: {scaled[net]:.3f}% at {arguments.scale:g} times the peak workload, "
                                f"over the limit of {arguments.limit:g}%")
        if not problems:
            print(f"ir total passes: worst {max(scaled.values()):.3f}% against {arguments.limit:g}%")

    for problem in problems:
        print(f"error: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
