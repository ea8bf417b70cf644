#!/usr/bin/env python3
"""Picture of a metal-only change over a window of the die: cells in grey, the spares of the
clusters in light green, the cells on the changed nets in blue, the taken spares as red squares
of 2 um over their size, and the
changed nets' M2 and M3 wires in orange and purple."""

import argparse
import re

from eco_map import cell_sizes, components
from extract_routes import def_name, net_blocks
from ir_map import write_png


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--nets", required=True, help="file with the changed nets, one a line")
    parser.add_argument("--spares", required=True, help="file with the taken spares, name first")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--pixels-per-um", type=float, default=8.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    cells = components(args.layout)
    units = 1000
    x0, y0, x1, y1 = args.window
    scale = args.pixels_per_um
    width = int((x1 - x0) * scale)
    height = int((y1 - y0) * scale)
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def fill(left, bottom, right, top, colour):
        for row in range(max(0, int((bottom - y0) * scale)), min(height, int((top - y0) * scale) + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, int((left - x0) * scale)), min(width, int((right - x0) * scale) + 1)):
                line[column] = colour

    def paint(name, colour):
        master, x, y, orient = cells[name]
        if master not in sizes:
            return
        cell_width, cell_height = sizes[master]
        fill(x, y, x + cell_width - 1 / scale, y + cell_height - 1 / scale, colour)

    changed = open(args.nets).read().split()
    taken = [line.split()[0] for line in open(args.spares) if line.strip()]
    blocks = net_blocks(args.layout)
    on_changed = set()
    for name in changed:
        head = " ".join(line.strip() for line in blocks[def_name(name)]).split("+")[0]
        on_changed |= {inst.replace("\\", "") for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)}

    for name, (master, _, _, _) in cells.items():
        if master.startswith(("FILLER", "DECAP", "TAPCELL")) or name.startswith("u_slice"):
            continue
        paint(name, (200, 235, 200) if name.startswith("spare_") else (190, 190, 190))
    for name in on_changed - set(taken):
        if name in cells:
            paint(name, (40, 90, 220))
    for name in taken:
        master, x, y, _ = cells[name]
        cell_width, cell_height = sizes[master]
        fill(x - 1.0, y - 1.0, x + cell_width + 1.0, y + cell_height + 1.0, (220, 30, 30))

    colours = {"M2": (240, 150, 20), "M3": (130, 40, 170)}
    half = 0.5 / scale
    for name in changed:
        text = " ".join(line.strip() for line in blocks[def_name(name)])
        for layer, first, second in re.findall(r"(M\d) \( (\S+ \S+) \) \( (\S+ \S+) \)", text):
            ax, ay = (int(value) / units for value in first.split())
            words = second.split()
            bx = ax if words[0] == "*" else int(words[0]) / units
            by = ay if words[1] == "*" else int(words[1]) / units
            if layer in colours:
                fill(min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half, colours[layer])
    write_png(args.out, width, height, [pixel for line in pixels for pixel in line])
    print(f"{len(changed)} changed nets, {len(taken)} taken spares, {len(on_changed)} cells on the changed nets")


if __name__ == "__main__":
    main()
