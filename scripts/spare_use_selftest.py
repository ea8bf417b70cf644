#!/usr/bin/env python3
"""Self-test of the spare-use report: two copies of a layout with a fault each, which the report
must fail. In one, the taken spare that lies farthest north is moved into the south cluster; in
the other, the first input of another taken spare goes back onto a tie net of its cluster."""

import argparse
import re
import subprocess
import sys



def run(layout, folder, label, options):
    command = [sys.executable, "scripts/spare_use.py", "--def", layout, "--report", f"{folder}/{label}.txt", *options]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("options", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    options = [option for option in args.options if option != "--"]

    status, output = run(args.layout, args.folder, "selftest_good", options)
    if status != 0:
        sys.exit(f"spare use self-test: the unchanged layout fails\n{output}")
    taken = [line.split()[0] for line in output.splitlines() if re.match(r"spare_\w+\s+\S+\s+[-\d.]+\s+[-\d.]+\s", line)]
    if len(taken) < 2:
        sys.exit("spare use self-test: fewer than two taken spares to fault")
    text = open(args.layout).read()

    # a taken spare in the other cluster
    south = re.search(r"^\s*- spare_south_\S+ \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)
    moved = re.sub(rf"^(\s*- {taken[0]} \S+ \+ (?:PLACED|FIXED) )\( -?\d+ -?\d+ \)",
                   rf"\g<1>( {south.group(1)} {south.group(2)} )", text, count=1, flags=re.M)
    if moved == text:
        sys.exit(f"spare use self-test: cannot move {taken[0]}")
    far_def = f"{args.folder}/selftest_far.def"
    open(far_def, "w").write(moved)
    status, output = run(far_def, args.folder, "selftest_far", options)
    if status == 0 or f"fault: {taken[0]}/" not in output:
        sys.exit(f"spare use self-test: a spare moved into the south cluster passes\n{output}")

    # an input of a taken spare back on a tie net
    spare = taken[1]
    inputs = re.findall(rf"\( {spare} (A\w*|B\w*) \)", text)
    tie_net = re.search(r"^\s*- (spare_north_tie_\S+_net) ", text, re.M).group(1)
    pin = inputs[0]
    retied = re.sub(rf" \( {spare} {pin} \)", "", text, count=1)
    retied = re.sub(rf"^(\s*- {tie_net} )", rf"\g<1>( {spare} {pin} ) ", retied, count=1, flags=re.M)
    tie_def = f"{args.folder}/selftest_tie.def"
    open(tie_def, "w").write(retied)
    status, output = run(tie_def, args.folder, "selftest_tie", options)
    if status == 0 or f"fault: {spare}/{pin} is still on the tie net" not in output:
        sys.exit(f"spare use self-test: a spare input on a tie net passes\n{output}")
    print(f"spare use self-test: {taken[0]} moved south and {spare}/{pin} on {tie_net} both fail")


if __name__ == "__main__":
    main()
