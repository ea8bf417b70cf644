#!/usr/bin/env python3
"""Copies the wiring of the listed nets from a scratch layout into the patched layout, both DEF
written from one database, and leaves every other line of the patched layout as it is."""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*-\s+(\S+)")


def net_blocks(path):
    """Net name (as DEF writes it) -> the lines of its entry in NETS."""
    blocks = {}
    inside = False
    name = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = NET_START.match(line)
            if match:
                name = match.group(1)
                blocks[name] = []
            blocks[name].append(line)
    return blocks


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as listing:
        wanted = {def_name(name) for name in listing.read().split()}
    routed = net_blocks(args.scratch)
    missing = sorted(wanted - set(routed))
    if missing:
        sys.exit(f"splice: nets missing from the scratch layout: {' '.join(missing)}")
    for name in sorted(wanted):
        if not any("ROUTED" in line for line in routed[name]):
            sys.exit(f"splice: {name} has no wiring in the scratch layout")

    replaced = set()
    inside = False
    skipping = False
    with open(args.patched) as layout, open(args.out, "w") as out:
        for line in layout:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
                skipping = False
            elif inside:
                match = NET_START.match(line)
                if match:
                    skipping = match.group(1) in wanted
                    if skipping:
                        out.writelines(routed[match.group(1)])
                        replaced.add(match.group(1))
                if skipping:
                    continue
            out.write(line)
    if replaced != wanted:
        sys.exit(f"splice: nets not in the patched layout: {' '.join(sorted(wanted - replaced))}")
    print(f"splice: {len(replaced)} nets rewired")


if __name__ == "__main__":
    main()
