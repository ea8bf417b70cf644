#!/usr/bin/env python3
"""Decide whether a failed own check of make signoff failed exactly as its row in
signoff/pending says. Exit 0 when it did, at no worse a figure; exit 1 otherwise, with
the reason on stderr. Only the checks named in MATCHERS can stay open."""

import argparse
import re
import sys

CORNERS = {"SS": "slow", "FF": "fast"}
NUMBER = r"[-+]?\d+(?:\.\d+)?"


def pending_row(path, step):
    with open(path) as rows:
        for line in rows:
            fields = line.rstrip("\n").split(None, 1)
            if fields and fields[0] == step:
                return fields[1] if len(fields) > 1 else ""
    return None


def group_arrival(row, text):
    """The row names one group at one corner: 'at SS: G at X ps against its plan of P ps'.
    The log must hold one report per corner, the named corner's failing on that group's
    offset alone, no farther from the plan than X, and the other corner's passing."""
    listed = re.search(rf"at (SS|FF): (\S+) at ({NUMBER}) ps against its plan of ({NUMBER}) ps", row)
    if not listed:
        return "the row names no group, corner, offset and plan"
    corner = CORNERS[listed.group(1)]
    group = listed.group(2)
    offset = float(listed.group(3))
    plan = float(listed.group(4))

    reports = {}
    current = None
    for line in text.splitlines():
        header = re.match(r"group arrival, func at (slow|fast) ", line)
        if header:
            current = header.group(1)
            if current in reports:
                return f"two reports at {current}"
            reports[current] = {"failures": [], "verdict": None}
            continue
        if line.startswith("FAIL "):
            if current is None or reports[current]["verdict"] is not None:
                return f"a failure outside a report: {line}"
            reports[current]["failures"].append(line[5:])
            continue
        verdict = re.fullmatch(r"group arrival: (pass|FAIL)", line)
        if verdict:
            if current is None or reports[current]["verdict"] is not None:
                return f"a verdict outside a report: {line}"
            reports[current]["verdict"] = verdict.group(1)

    for name in CORNERS.values():
        if name not in reports or reports[name]["verdict"] is None:
            return f"no complete report at {name}"
    other = "fast" if corner == "slow" else "slow"
    if reports[other]["verdict"] != "pass" or reports[other]["failures"]:
        return f"the report at {other} fails: {reports[other]['failures']}"

    failures = reports[corner]["failures"]
    if reports[corner]["verdict"] != "FAIL" or len(failures) != 1:
        return f"the report at {corner} does not fail on exactly one rule: {failures}"
    seen = re.fullmatch(rf"(\S+): offset ({NUMBER}) ps against the plan's ({NUMBER}) ps, over \d+ ps apart",
                        failures[0])
    if not seen:
        return f"the failure at {corner} is not a group's offset: {failures[0]}"
    if seen.group(1) != group:
        return f"the failure at {corner} is on {seen.group(1)}, the row names {group}"
    if abs(float(seen.group(3)) - plan) > 1e-6:
        return f"the plan of {group} is {seen.group(3)} ps, the row says {plan:+.1f} ps"
    if abs(float(seen.group(2)) - plan) > abs(offset - plan) + 1e-6:
        return f"{group} at {float(seen.group(2)):+.1f} ps, worse than the row's {offset:+.1f} ps"
    return None


MATCHERS = {"group-arrival": group_arrival}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--step", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    row = pending_row(args.pending, args.step)
    if row is None:
        print(f"{args.step}: not listed in {args.pending}", file=sys.stderr)
        return 1
    if args.step not in MATCHERS:
        print(f"{args.step}: no rule reads its listed failure, so it cannot stay open", file=sys.stderr)
        return 1
    try:
        with open(args.log) as log:
            text = log.read()
    except OSError as error:
        print(f"{args.step}: {error}", file=sys.stderr)
        return 1
    reason = MATCHERS[args.step](row, text)
    if reason:
        print(f"{args.step}: not the listed failure: {reason}", file=sys.stderr)
        return 1
    print(f"{args.step}: the listed failure, no worse")
    return 0


if __name__ == "__main__":
    sys.exit(main())
