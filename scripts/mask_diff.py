#!/usr/bin/env python3
"""Masks that differ between two GDS files of one top, by a hierarchical geometric XOR of every
layer, named from the kit's layer map. Fails when a layer outside the allowed list differs, or
when more layers differ than allowed."""

import argparse
import re
import subprocess
import sys


def layer_names(technology):
    text = open(technology).read()
    maps = [found for found in re.findall(r"layer_map\((.*?)\)</layer-map>", text, re.S) if found.strip()]
    if not maps:
        sys.exit(f"mask diff: no layer map in {technology}")
    names = {}
    for entry in re.findall(r"'([^']*)'", maps[0]):
        name, number = (part.strip() for part in entry.split(":"))
        names.setdefault(number, name)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--allowed", required=True, help="comma-separated mask names that may change")
    parser.add_argument("--max", type=int, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--xor", required=True, help="GDS of the differences")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    names = layer_names(args.technology)
    run = subprocess.run(["strmxor", "-u", "-n", str(args.threads), args.start, args.final, args.xor],
                         capture_output=True, text=True)
    output = run.stdout + run.stderr
    if "Result summary" not in output and "No differences found" not in output:
        print(output[-2000:])
        sys.exit("mask diff: the XOR gave no summary")

    changed = []
    summary = output.split("Result summary", 1)[1] if "Result summary" in output else ""
    for line in summary.splitlines():
        row = re.match(r"\s+(\d+/\d+)\s+\S+\s+(\d+)\s+/\s+(\d+)\s*$", line)
        if row:
            changed.append((row.group(1), names.get(row.group(1), "unmapped"), int(row.group(3))))
        elif line.strip() and not re.match(r"\s*(\(|Layer|-+$)", line):
            sys.exit(f"mask diff: cannot read the summary line: {line.strip()}")

    allowed = set(args.allowed.split(","))
    with open(args.report, "w") as report:
        report.write(f"{'layer':8} {'mask':10} {'shapes':>8}\n")
        for number, name, count in changed:
            report.write(f"{number:8} {name:10} {count:8}\n")
        report.write(f"changed masks: {len(changed)} ({', '.join(name for _, name, _ in changed) or 'none'})\n")
    print(open(args.report).read(), end="")

    outside = [name for _, name, _ in changed if name not in allowed]
    if outside:
        sys.exit(f"mask diff: masks outside {args.allowed} differ: {', '.join(outside)}")
    if len(changed) > args.max:
        sys.exit(f"mask diff: {len(changed)} masks differ, more than {args.max}")
    print("mask diff: pass")


if __name__ == "__main__":
    main()
