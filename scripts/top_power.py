#!/usr/bin/env python3
"""The top's own standard-cell power from the instance powers that make idle-power writes, with the
spare cells apart, at the workload, in the idle window and at the peak, and the slices' own."""

import argparse
import sys


def totals(path, spare_prefix, memory_suffix):
    own = spare = 0.0
    count = spares = 0
    slices = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: not a name and a power: {line!r}")
            name, watts = fields[0], float(fields[1])
            if "/" in name:
                # the slices' standard cells; their memories are not standard cells
                if not name.endswith(memory_suffix):
                    block = name.split("/", 1)[0]
                    slices[block] = slices.get(block, 0.0) + watts
                continue
            own += watts
            count += 1
            if name.startswith(spare_prefix):
                spare += watts
                spares += 1
    if count == 0:
        sys.exit(f"{path}: no instance of the top's own")
    if len(slices) != 8:
        sys.exit(f"{path}: {len(slices)} slices, not 8")
    return own, spare, count, spares, slices


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--workload", required=True, help="instance powers of the workload run")
    parser.add_argument("--idle", required=True, help="instance powers of the idle window")
    parser.add_argument("--peak", help="instance powers of the peak run's full-rate window")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--memory-suffix", default="u_macro", help="end of the memories' instance names")
    args = parser.parse_args()

    windows = [("workload", args.workload), ("idle", args.idle)]
    if args.peak:
        windows.append(("peak", args.peak))
    found = [(label, totals(path, args.spare_prefix, args.memory_suffix)) for label, path in windows]
    print(f"{'window':10} {'top own mW':>11} {'spares mW':>10} {'without spares mW':>18} {'spare cells':>12}")
    for label, (own, spare, count, spares, slices) in found:
        print(f"{label:10} {1e3 * own:11.4f} {1e3 * spare:10.4f} {1e3 * (own - spare):18.4f} {spares:12d}")
    print()
    print(f"{'window':10} {'slice mean mW':>14} {'greatest mW':>12} {'slice':>9}")
    for label, (own, spare, count, spares, slices) in found:
        greatest = max(slices, key=slices.get)
        mean = sum(slices.values()) / len(slices)
        print(f"{label:10} {1e3 * mean:14.4f} {1e3 * slices[greatest]:12.4f} {greatest:>9}")


if __name__ == "__main__":
    main()
