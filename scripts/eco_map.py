#!/usr/bin/env python3
"""Picture of an ECO: the cells of the patched top's final DEF in grey, those that the ECO added
in red and the released cells that it removed in blue, over a window of the die."""

import argparse
import re

from ir_map import write_png


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, flags=re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", section):
        name, master, x, y, orient = match.groups()
        cells[name] = (master, int(x) / units, int(y) / units, orient)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="final DEF of the released top")
    parser.add_argument("--patched", required=True, help="final DEF of the ECO")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--pixels-per-um", type=float, default=8.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    released = components(args.released)
    patched = components(args.patched)
    x0, y0, x1, y1 = args.window
    scale = args.pixels_per_um
    width = int((x1 - x0) * scale)
    height = int((y1 - y0) * scale)
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def paint(cell, colour):
        master, x, y, orient = cell
        if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            return
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        left = max(0, int((x - x0) * scale))
        right = min(width, int((x + cell_width - x0) * scale))
        bottom = max(0, int((y - y0) * scale))
        top = min(height, int((y + cell_height - y0) * scale))
        for row in range(bottom, top):
            line = pixels[height - 1 - row]
            for column in range(left, right):
                line[column] = colour

    def logic(cell):
        return not cell[0].startswith(("FILLER", "DECAP", "TAPCELL"))

    added = [name for name, cell in patched.items() if name not in released and logic(cell)]
    removed = [name for name, cell in released.items() if name not in patched and logic(cell)]
    for name, cell in patched.items():
        if name in released and not name.startswith("u_slice"):
            paint(cell, (190, 190, 190))
    for name in removed:
        paint(released[name], (40, 90, 220))
    for name in added:
        paint(patched[name], (220, 30, 30))
    write_png(args.out, width, height, [pixel for line in pixels for pixel in line])
    print(f"{len(added)} cells added and {len(removed)} removed, of which the window shows the placed ones")


if __name__ == "__main__":
    main()
