#!/usr/bin/env python3
"""Compares the standard-cell power of an idle window with that of the full load.

Each input is a summary of one activity, as scripts/cell_power.tcl writes it:
one figure per line, a name and a value in mW. The memories are left out of
the ratio.
"""

import argparse
import sys

GROUPS = ("sequential", "combinational", "clock", "standard_cells", "macro", "total")


def read_summary(path):
    figures = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2:
                    figures[words[0]] = float(words[1])
    except OSError as error:
        raise SystemExit(f"{path}: {error.strerror}")
    missing = [group for group in GROUPS if f"{group}_mw" not in figures]
    if missing:
        raise SystemExit(f"{path}: no figure for {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--limit", type=float, default=15.0, help="highest idle share of the full load in percent")
    parser.add_argument("full", help="summary of the full load")
    parser.add_argument("idle", help="summary of the idle window")
    arguments = parser.parse_args()

    full = read_summary(arguments.full)
    idle = read_summary(arguments.idle)
    if full["standard_cells_mw"] <= 0.0:
        raise SystemExit(f"{arguments.full}: no standard-cell power")

    print(f"{'group':<16} {'full load mW':>13} {'idle mW':>10} {'idle share':>11}")
    for group in GROUPS:
        share = 100.0 * idle[f"{group}_mw"] / full[f"{group}_mw"] if full[f"{group}_mw"] else 0.0
        print(f"{group.replace('_', ' '):<16} {full[f'{group}_mw']:>13.3f} {idle[f'{group}_mw']:>10.3f} {share:>10.1f}%")

    ratio = 100.0 * idle["standard_cells_mw"] / full["standard_cells_mw"]
    if ratio > arguments.limit:
        print(f"error: idle standard-cell power is {ratio:.1f}% of the full load, over the limit of "
              f"{arguments.limit:g}%", file=sys.stderr)
        return 1
    print(f"idle power passes: {ratio:.1f}% of the full load against {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
