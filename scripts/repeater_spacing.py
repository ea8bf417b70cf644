#!/usr/bin/env python3
"""Edge rate and delay of a repeater driving a length of spine wire at the slow corner, from the
kit's Liberty tables and the platform's wire values, for the specification's repeater plan."""

import argparse
import glob
import gzip
import math
import os
import re

# ohm and fF per um, as the platform's RC settings give them (kohm per um in its units)
LAYERS = {"M5": (19.3005, 0.171593), "M7": (12.5311, 0.147030)}


def liberty_text(platform):
    pattern = os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*")
    path = sorted(glob.glob(pattern))[0]
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_body(text, name):
    start = text.index(f"cell ({name})")
    end = text.find("\n  cell (", start + 10)
    return text[start:end if end > 0 else len(text)]


def table(body, key):
    match = re.search(key + r'\s*\(\w+\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);\s*values\s*\((.*?)\);',
                      body, flags=re.S)
    slews = [float(value) for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
    return slews, loads, rows


def lookup(grid, slew, load):
    slews, loads, rows = grid

    def segment(axis, value):
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2

    i = segment(slews, slew)
    j = segment(loads, load)
    a = (slew - slews[i]) / (slews[i + 1] - slews[i])
    b = (load - loads[j]) / (loads[j + 1] - loads[j])
    return (rows[i][j] * (1 - a) * (1 - b) + rows[i][j + 1] * (1 - a) * b
            + rows[i + 1][j] * a * (1 - b) + rows[i + 1][j + 1] * a * b)


def stage(transition, delay, input_cap, layer, length):
    """A chain of equal stages: the far-end edge of one stage is the input edge of the next."""
    resistance, capacitance = LAYERS[layer]
    wire_cap = capacitance * length
    wire_res = resistance * length / 1000.0
    edge = 40.0
    for _ in range(6):
        driver_edge = lookup(transition, edge, wire_cap + input_cap)
        driver_delay = lookup(delay, edge, wire_cap + input_cap)
        elmore = wire_res * (wire_cap / 2 + input_cap)
        edge = math.hypot(driver_edge, 2.2 * elmore)
    return edge, driver_delay + 0.69 * elmore


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--cells", nargs="+", default=["BUFx4_ASAP7_75t_L", "BUFx6f_ASAP7_75t_L", "BUFx8_ASAP7_75t_L"])
    parser.add_argument("--lengths", nargs="+", type=float, default=[60, 80, 100, 120, 150, 200])
    args = parser.parse_args()

    text = liberty_text(args.platform)
    print(f"{'cell':20} {'layer':5} " + " ".join(f"{length:>14.0f}" for length in args.lengths))
    for name in args.cells:
        body = cell_body(text, name)
        input_cap = float(re.search(r"pin \(A\).*?capacitance : ([\d.]+)", body, flags=re.S).group(1))
        transition = table(body, "rise_transition")
        delay = table(body, "cell_rise")
        for layer in LAYERS:
            cells = []
            for length in args.lengths:
                edge, stage_delay = stage(transition, delay, input_cap, layer, length)
                cells.append(f"{edge:4.0f}/{stage_delay:4.0f} {stage_delay / length:4.2f}")
            print(f"{name:20} {layer:5} " + " ".join(f"{cell:>14}" for cell in cells))
    print("each entry: far-end edge / stage delay in ps, and delay per um, at SS with a 40 ps start")


if __name__ == "__main__":
    main()
