#!/usr/bin/env python3
"""Picture of the register groups and scan chains of a top DEF, over the slice outlines."""

import argparse
import re
import sys
from collections import Counter

from eco_map import cell_sizes, components
from ir_map import write_png

GROUP_COLOURS = {
    "G_in": (240, 150, 20),
    "G_lane": (40, 170, 60),
    "G_merge_0": (225, 35, 35),
    "G_merge_1": (240, 110, 180),
    "G_merge_2": (150, 70, 210),
    "G_merge_3": (50, 100, 230),
    "G_out": (0, 185, 200),
    "G_ctl": (170, 150, 40),
}
EXTRA_COLOURS = [(120, 200, 120), (200, 120, 90), (120, 120, 200), (90, 160, 160)]
CHAIN_COLOURS = [(0, 0, 0), (130, 0, 0), (0, 80, 0), (0, 0, 140), (120, 0, 120), (0, 100, 110), (140, 70, 0),
                 (80, 80, 80)]
CHAIN_ALPHA = 0.6

# 3 x 5 digits for the chain labels
DIGITS = ["111101101101111", "010110010010111", "111001111100111", "111001111001111", "101101111001001",
          "111100111001111", "111100111101111", "111001001001001", "111101111101111", "111101111001111"]


def plain_name(name):
    return name.replace("\\", "")


def fail(message):
    sys.exit(f"group map: {message}")


def read_groups(path):
    groups = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the groups: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not all(fields):
                fail(f"{path} line {number} is not a name and a group: {line.strip()!r}")
            if fields[0] in groups:
                fail(f"{path} names {fields[0]} twice")
            groups[fields[0]] = fields[1]
    if not groups:
        fail(f"{path} holds no flip-flops")
    return groups


def net_pins(path):
    text = open(path).read()
    section = text[text.index("\nNETS "):text.index("END NETS")]
    nets = {}
    pin_net = {}
    for match in re.finditer(r"^\s*-\s+(\S+)([^+;]*)", section, flags=re.M):
        net = match.group(1)
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        nets[net] = pins
        for pin in pins:
            pin_net[pin] = net
    return nets, pin_net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEFs and the slice's LEF")
    parser.add_argument("--groups", required=True, help="flip-flop <TAB> group, plain names")
    parser.add_argument("--chains", type=int, nargs="+", default=list(range(32, 40)), help="top chain numbers")
    parser.add_argument("--slice", default="tcf_slice", help="master of the slices")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="um, whole die if left out")
    parser.add_argument("--pixels-per-um", type=float, default=4.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    groups = read_groups(args.groups)
    sizes = cell_sizes(args.lef)
    cells = components(args.layout)
    plain = {plain_name(name): name for name in cells}
    missing = sorted(name for name in groups if name not in plain)
    if missing:
        fail(f"{len(missing)} flip-flops of {args.groups} are not in {args.layout}, {missing[0]} the first")
    unsized = sorted({cells[plain[name]][0] for name in groups} - set(sizes))
    if unsized:
        fail(f"no LEF read gives the size of {', '.join(unsized)}")
    nets, pin_net = net_pins(args.layout)

    # chains
    def scan_loads(net):
        """the scan pins that a net reaches through repeaters, as (instance, pin)"""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append((inst, pin))
                    continue
                master = cells[inst][0] if inst in cells else ""
                if master.startswith("SDFH") and pin == "SI" or master.startswith("DLLx1") and pin == "D":
                    found.append((inst, pin))
                elif re.match(r"(BUF|INV|HB)", master) and pin == "A" and (inst, "Y") in pin_net:
                    pending.append(pin_net[(inst, "Y")])
        return found

    chains = {}
    for number in args.chains:
        port = f"scan_out[{number}]"
        net = pin_net.get(("PIN", f"scan_in[{number}]"))
        if net is None:
            fail(f"scan_in[{number}] is on no net")
        stops = []
        visited = set()
        while True:
            loads = scan_loads(net)
            if len(loads) != 1:
                after = plain_name(stops[-1][1]) if stops else f"scan_in[{number}]"
                found = ", ".join(f"{plain_name(inst)} {pin}" for inst, pin in loads) or "no scan pin"
                fail(f"chain {number} breaks at net {net} after {after}: {found}")
            inst, pin = loads[0]
            if inst == "PIN":
                if pin != port:
                    fail(f"chain {number} ends at {pin}")
                break
            if inst in visited:
                fail(f"chain {number} comes back to {plain_name(inst)}")
            visited.add(inst)
            kind = "flop" if pin == "SI" else "lockup"
            stops.append((kind, inst))
            net = pin_net.get((inst, "QN" if kind == "flop" else "Q"))
            if net is None:
                fail(f"chain {number} breaks at {plain_name(inst)}, whose output is on no net")
        chains[number] = stops

    # picture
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

    def centre(name):
        left, bottom, right, top = box(cells[name])
        return (left + right) / 2, (bottom + top) / 2

    def mark(name, colour, size, outline=False):
        """a square of at least size pixels about the cell, so that a single-row cell stays visible"""
        left, bottom, right, top = box(cells[name])
        x, y = (left + right) / 2, (bottom + top) / 2
        half_width = max(right - left, size / scale) / 2
        half_height = max(top - bottom, size / scale) / 2
        paint(x - half_width, y - half_height, x + half_width, y + half_height, colour, outline)

    def blend(column, row, colour, alpha):
        if 0 <= column < width and 0 <= row < height:
            line = pixels[height - 1 - row]
            line[column] = tuple(round(old + (new - old) * alpha) for old, new in zip(line[column], colour))

    def segment(start, end, colour, alpha, drawn):
        column0, row0 = (start[0] - x0) * scale, (start[1] - y0) * scale
        column1, row1 = (end[0] - x0) * scale, (end[1] - y0) * scale
        steps = max(1, int(max(abs(column1 - column0), abs(row1 - row0))))
        for step in range(steps + 1):
            point = (int(column0 + (column1 - column0) * step / steps), int(row0 + (row1 - row0) * step / steps))
            # a pixel is blended once per chain, so the joints come out no darker than the lines
            if point not in drawn:
                drawn.add(point)
                blend(*point, colour, alpha)

    labels = []

    def label(x, y, number, colour):
        """the chain number beside a point, moved down past the labels already placed"""
        digits = str(number)
        dot = 2
        label_width = 4 * len(digits) * dot + 1
        label_height = 6 * dot + 1
        left = min(max(0, int((x - x0) * scale) - label_width // 2), width - label_width)
        bottom = int((y - y0) * scale) + 4
        while any(left < right and other_left < left + label_width and bottom < top and other_bottom < bottom + label_height
                  for other_left, other_bottom, right, top in labels):
            bottom -= label_height + 2
        bottom = min(max(0, bottom), height - label_height)
        labels.append((left, bottom, left + label_width, bottom + label_height))
        for row in range(label_height):
            for column in range(label_width):
                blend(left + column, bottom + row, (255, 255, 255), 1.0)
        for place, digit in enumerate(digits):
            for index, bit in enumerate(DIGITS[int(digit)]):
                if bit == "1":
                    for dx in range(dot):
                        for dy in range(dot):
                            column = left + 1 + place * 4 * dot + (index % 3) * dot + dx
                            row = bottom + 1 + (4 - index // 3) * dot + dy
                            blend(column, row, colour, 1.0)

    # ordinary cells, flip-flops by group over them, then the outlines, chains and latches
    group_names = list(GROUP_COLOURS)
    group_names += [name for name in dict.fromkeys(groups.values()) if name not in GROUP_COLOURS]
    if len(group_names) > len(GROUP_COLOURS) + len(EXTRA_COLOURS):
        fail(f"{len(group_names)} groups, more than the picture has colours for")
    colours = dict(zip(group_names, list(GROUP_COLOURS.values()) + EXTRA_COLOURS))
    grouped = {plain[name] for name in groups}
    for name, cell in cells.items():
        if cell[0] in sizes and cell[0] != args.slice and name not in grouped \
                and not cell[0].startswith(("FILLER", "DECAP", "TAPCELL")):
            paint(*box(cell), (215, 215, 215))
    counts = Counter(groups.values())
    for name, group in groups.items():
        mark(plain[name], colours[group], 3)
    for name, cell in cells.items():
        if cell[0] == args.slice:
            paint(*box(cell), (0, 0, 0), outline=True)
    paint(*die, (0, 0, 0), outline=True)

    chain_colours = {number: CHAIN_COLOURS[index % len(CHAIN_COLOURS)] for index, number in enumerate(args.chains)}
    for number, stops in chains.items():
        drawn = set()
        points = [centre(name) for kind, name in stops]
        for start, end in zip(points, points[1:]):
            segment(start, end, chain_colours[number], CHAIN_ALPHA, drawn)
    for number, stops in chains.items():
        for kind, name in stops:
            if kind == "lockup":
                mark(name, (255, 255, 255), 9)
                mark(name, chain_colours[number], 9, outline=True)
                mark(name, chain_colours[number], 3)
        if stops:
            label(*centre(stops[0][1]), number, chain_colours[number])

    write_png(args.out, width, height, [pixel for line in pixels for pixel in line])
    print(f"{args.out}: {width} x {height} pixels over {x0:g} {y0:g} {x1:g} {y1:g} um")
    for name in group_names:
        if counts[name]:
            print(f"  {name:<10} rgb{colours[name]}, {counts[name]} flip-flops")
    chained = set()
    for number, stops in chains.items():
        flops = [name for kind, name in stops if kind == "flop"]
        chained.update(plain_name(name) for name in flops)
        print(f"  chain {number:<4} rgb{chain_colours[number]}, {len(flops)} flip-flops, {len(stops) - len(flops)} lockup latches")
    latches = sum(kind == "lockup" for stops in chains.values() for kind, name in stops)
    print(f"  chains at {CHAIN_ALPHA:.0%} opacity, numbered at their first flip-flop; lockup latches as white squares in the chain's colour, {latches} in all")
    print(f"  {len(set(groups) - chained)} grouped flip-flops on none of the chains, {len(chained - set(groups))} chained flip-flops in no group")


if __name__ == "__main__":
    main()
