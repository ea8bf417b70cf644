#!/usr/bin/env python3
"""Checks that a bench log of the peak run holds a full-rate window: one beat accepted and one
given in every cycle of it, and both echoes valid in every lane, over at least MIN_CYCLES."""

import argparse
import re
import sys

FIGURES = ("peak_start_ns", "peak_end_ns", "peak_cycles", "peak_beats_in", "peak_beats_out", "peak_both_echoes_pct")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--min-cycles", type=int, default=2000)
    args = parser.parse_args()

    figures = {}
    passed = False
    with open(args.log) as log:
        for line in log:
            found = re.fullmatch(r"FIGURE (\w+) (\d+)", line.strip())
            if found and found.group(1) in FIGURES:
                if found.group(1) in figures:
                    sys.exit(f"peak load: {found.group(1)} printed twice")
                figures[found.group(1)] = int(found.group(2))
            if line.strip() == "BENCH PASS":
                passed = True
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"peak load: no figure {', '.join(missing)} in {args.log}")
    if not passed:
        sys.exit(f"peak load: the run did not pass")
    cycles = figures["peak_cycles"]
    problems = []
    if cycles < args.min_cycles:
        problems.append(f"the window holds {cycles} cycles, fewer than {args.min_cycles}")
    if figures["peak_beats_in"] != cycles:
        problems.append(f"{figures['peak_beats_in']} beats in over {cycles} cycles")
    if figures["peak_beats_out"] != cycles:
        problems.append(f"{figures['peak_beats_out']} beats out over {cycles} cycles")
    if figures["peak_both_echoes_pct"] != 100:
        problems.append(f"both echoes valid in {figures['peak_both_echoes_pct']}% of lanes")
    if problems:
        sys.exit("peak load: " + "; ".join(problems))
    print(f"peak load: pass, {cycles} cycles from {figures['peak_start_ns']} to {figures['peak_end_ns']} ns, "
          f"one beat in and out a cycle, both echoes valid")


if __name__ == "__main__":
    main()
