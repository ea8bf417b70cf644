#!/usr/bin/env python3
"""The NETS entries of the listed nets, wiring included, from a layout that the router wrote, one
entry a line, for the layout stage that copies that wiring into the patched database. Fails when a
listed net is missing or has no wiring."""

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
    parser.add_argument("--layout", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as listing:
        wanted = sorted(listing.read().split())
    routed = net_blocks(args.layout)
    with open(args.out, "w") as out:
        for name in wanted:
            lines = routed.get(def_name(name))
            if lines is None:
                sys.exit(f"extract routes: {name} is missing from {args.layout}")
            text = " ".join(line.strip() for line in lines)
            wiring = text.split("+ ROUTED", 1)
            if len(wiring) != 2:
                sys.exit(f"extract routes: {name} has no wiring")
            out.write(f"{name} ROUTED{wiring[1].rstrip(' ;')}\n")
    print(f"extract routes: {len(wanted)} nets")


if __name__ == "__main__":
    main()
