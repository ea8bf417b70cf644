#!/usr/bin/env python3
"""Writes a copy of a netlist with one bit of an instance's bus pin tied to a constant.

The pin must be connected by a concatenation, most significant bit first, as
the layout writes the pins of macros and blocks.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--instance", required=True, help="instance name as written, without the escape")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--value", type=int, choices=(0, 1), default=0)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    name = re.escape(arguments.instance)
    start = re.search(rf"\s\\?{name}\s+\(", text)
    if not start:
        raise SystemExit(f"{arguments.netlist}: no instance {arguments.instance}")
    end = text.index(";", start.end())
    pin = re.compile(rf"\.{re.escape(arguments.pin)}\(\{{([^}}]*)\}}\)")
    match = pin.search(text, start.end(), end)
    if not match:
        raise SystemExit(f"{arguments.instance}: no concatenated pin {arguments.pin}")

    nets = [net.strip() for net in match.group(1).split(",")]
    if not 0 <= arguments.bit < len(nets):
        raise SystemExit(f"{arguments.pin} has {len(nets)} bits, no bit {arguments.bit}")
    position = len(nets) - 1 - arguments.bit
    replaced = nets[position]
    nets[position] = f"1'b{arguments.value}"
    connection = f".{arguments.pin}({{{', '.join(nets)}}})"

    with open(arguments.out, "w") as handle:
        handle.write(text[:match.start()] + connection + text[match.end():])
    print(f"{arguments.instance}.{arguments.pin}[{arguments.bit}] tied to {arguments.value} (was {replaced})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
