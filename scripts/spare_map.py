#!/usr/bin/env python3
"""Picture of the spare cells of a revision DEF: ordinary cells in grey, spares coloured by class,
slice outlines in black."""

import argparse
import re
from collections import Counter

from eco_map import cell_sizes, components
from ir_map import write_png

COLOURS = {
    "flop": (220, 30, 30),
    "inverter": (40, 90, 220),
    "AO/OA gate": (30, 160, 60),
    "other gate": (240, 150, 20),
    "buffer": (150, 60, 200),
    "tie": (110, 70, 30),
}


def spare_class(master):
    for pattern, name in ((r"S?DFF|SDF", "flop"), (r"INV", "inverter"), (r"BUF", "buffer"), (r"TIE", "tie"),
                          (r"(AO|OA)\d", "AO/OA gate")):
        if re.match(pattern, master):
            return name
    return "other gate"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEFs and the slice's LEF")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--slice", default="tcf_slice", help="master of the slices")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="um, whole die if left out")
    parser.add_argument("--pixels-per-um", type=float, default=4.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    cells = components(args.layout)
    text = open(args.layout).read(100000)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+) (-?\d+)\s*\)\s*\(\s*(-?\d+) (-?\d+)\s*\)", text).groups()]
    x0, y0, x1, y1 = args.window or die
    scale = args.pixels_per_um
    width = int((x1 - x0) * scale)
    height = int((y1 - y0) * scale)
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def span(low, high, origin, limit):
        return max(0, int((low - origin) * scale)), min(limit, int((high - origin) * scale))

    def paint(left, bottom, right, top, colour, outline=False):
        columns = span(left, right, x0, width)
        rows = span(bottom, top, y0, height)
        for row in range(*rows):
            line = pixels[height - 1 - row]
            for column in range(*columns):
                edge = row in (rows[0], rows[1] - 1) or column in (columns[0], columns[1] - 1)
                if edge or not outline:
                    line[column] = colour

    def box(cell):
        master, x, y, orient = cell
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        return x, y, x + cell_width, y + cell_height

    # ordinary cells, then spares over them, then the outlines
    spares = Counter()
    for name, cell in cells.items():
        if cell[0] in sizes and cell[0] != args.slice and not name.startswith(args.prefix) \
                and not cell[0].startswith(("FILLER", "DECAP", "TAPCELL")):
            paint(*box(cell), (200, 200, 200))
    for name, cell in cells.items():
        if name.startswith(args.prefix) and cell[0] in sizes:
            spares[spare_class(cell[0])] += 1
            paint(*box(cell), COLOURS[spare_class(cell[0])])
    for name, cell in cells.items():
        if cell[0] == args.slice:
            paint(*box(cell), (0, 0, 0), outline=True)
    paint(*die, (0, 0, 0), outline=True)

    write_png(args.out, width, height, [pixel for line in pixels for pixel in line])
    print(f"{args.out}: {width} x {height} pixels over {x0:g} {y0:g} {x1:g} {y1:g} um")
    for name, colour in COLOURS.items():
        print(f"  {name:<12} rgb{colour}, {spares[name]} in the layout")


if __name__ == "__main__":
    main()
