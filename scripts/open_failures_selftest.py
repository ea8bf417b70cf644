#!/usr/bin/env python3
"""Self-test of the listed-failure rule of the group arrival: a log that fails exactly as the
row says must stay open, and each log below, which fails in some other way, must not."""

import os
import subprocess
import sys
import tempfile

ROW = ("group-arrival  the group arrival at SS: G_merge_0 at -30.5 ps against its plan of -20 ps, "
       "0.5 ps past the report's 10 ps\n")


def report(corner, failures):
    lines = [f"group arrival, func at {corner} (max)", "database tcf.odb", "",
             "  G_merge_0     132     340.8       342.2    341.6        1.4      -24.1    -20.0", ""]
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"group arrival: {'FAIL' if failures else 'pass'}")
    return "\n".join(lines) + "\n"


MERGE = "G_merge_0: offset {:+.1f} ps against the plan's -20.0 ps, over 10 ps apart"
LISTED = report("slow", [MERGE.format(-30.5)]) + report("fast", [])

CASES = {
    "listed": (LISTED, 0),
    "nearer the plan": (report("slow", [MERGE.format(-30.1)]) + report("fast", []), 0),
    "farther from the plan": (report("slow", [MERGE.format(-31.2)]) + report("fast", []), 1),
    "another group": (report("slow", ["G_merge_1: offset -31.0 ps against the plan's -20.0 ps, over 10 ps apart"])
                      + report("fast", []), 1),
    "a second failure": (report("slow", [MERGE.format(-30.5), "G_ctl: spread 31.0 ps (a to b), over 30 ps"])
                         + report("fast", []), 1),
    "a failure at FF": (report("slow", [MERGE.format(-30.5)])
                        + report("fast", ["G_in: offset 12.0 ps against the plan's +0.0 ps, over 10 ps apart"]), 1),
    "the listed group at FF": (report("slow", []) + report("fast", [MERGE.format(-30.5)]), 1),
    "a hierarchy spread": (report("slow", [MERGE.format(-30.5), "hierarchy: spread 101.0 ps from a to b, over 100 ps"])
                           + report("fast", []), 1),
    "no report at FF": (report("slow", [MERGE.format(-30.5)]) + "Error: group_arrival.tcl crashed\n", 1),
    "a report cut short": (LISTED.rsplit("group arrival: pass", 1)[0], 1),
    "another plan": (report("slow", ["G_merge_0: offset -30.5 ps against the plan's -25.0 ps, over 10 ps apart"])
                     + report("fast", []), 1),
    "an empty log": ("", 1),
}


def run(folder, step, text, row=ROW):
    log = os.path.join(folder, "step.log")
    pending = os.path.join(folder, "pending")
    with open(log, "w") as handle:
        handle.write(text)
    with open(pending, "w") as handle:
        handle.write(row)
    result = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "open_failures.py"),
                             "--step", step, "--log", log, "--pending", pending],
                            capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip()


def main():
    wrong = 0
    with tempfile.TemporaryDirectory() as folder:
        checks = [(name, "group-arrival", text, ROW, expected) for name, (text, expected) in CASES.items()]
        checks.append(("a row without figures", "group-arrival", LISTED, "group-arrival  fails at SS\n", 1))
        checks.append(("a step that no rule reads", "ir-total", LISTED, "ir-total  " + ROW.split(None, 1)[1], 1))
        checks.append(("a step not listed", "group-arrival", LISTED, "top-cells  25,180\n", 1))
        for name, step, text, row, expected in checks:
            status, said = run(folder, step, text, row)
            verdict = "open" if status == 0 else "fails"
            good = status == expected
            wrong += not good
            print(f"{'ok   ' if good else 'WRONG'} {name}: {verdict} ({said})")
    print(f"open failures self-test: {'pass' if wrong == 0 else 'FAIL'}")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
