#!/usr/bin/env python3
"""Classes of the worst setup paths in a report of scripts/path_report.tcl (generated report, read
here; the classes are the project's own reading of it, not a sign-off figure).

Each path is classed by its start and end unit (the first level of the instance name, a slice
pin, or a port), and by its cause:
  clock        the launch clock comes later than the capture clock (after the reconvergence credit)
               by more than --clock-ps
  wire         wires take more than --wire-share of the data time
  fanout       a cell on the path drives more than --fanout loads
  logic depth  otherwise
Only paths under --below count. An unread path, or a report without paths, stops the script.
"""
import argparse
import collections
import re
import sys

POINT = re.compile(r"^\s*(?P<nums>(?:-?\d+(?:\.\d+)?\s+){2,4})(?P<edge>[\^v])\s+(?P<pin>\S+)(?:\s+\((?P<cell>[^)]+)\))?\s*$")


def unit(name):
    """the first level of an instance pin's or instance's name, or the port without its index"""
    if name.startswith("u_slice") or re.match(r"u_slice\d", name):
        return "slice pin"
    if "/" not in name and "." not in name and "$" not in name and not name.startswith("_"):
        # a port or a top cell without hierarchy
        if re.match(r"^[a-z][\w]*(\[\d+\])?$", name) and not name.startswith(("u_", "g_")):
            return "port " + re.sub(r"\[\d+\]$", "", name)
    inst = name.rsplit("/", 1)[0]
    first = re.split(r"\.(?![^\[]*\])", inst)[0]
    first = re.sub(r"\[\d+\]", "[*]", first)
    if first.startswith("u_slice"):
        return "slice pin"
    if first.startswith("_") or first.startswith("clkbuf") or first.startswith("rebuffer"):
        return "glue"
    return first


def parse(text):
    paths = []
    blocks = [b for b in re.split(r"\n(?=Startpoint: )", text) if b.startswith("Startpoint: ")]
    for block in blocks:
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack", block, re.M)
        arrival = block.split("data arrival time", 1)
        if not slack or len(arrival) != 2:
            raise ValueError(f"path report: unread path to {end}")
        launch_part, capture_part = arrival
        points = []
        for line in launch_part.splitlines():
            m = POINT.match(line)
            if m:
                nums = [float(x) for x in m.group("nums").split()]
                points.append({"pin": m.group("pin"), "cell": m.group("cell"), "fanout": int(nums[0]) if len(nums) == 4 else None,
                               "delay": nums[-2], "time": nums[-1]})
        # the data part begins at the start register's clock pin, or at the input port
        begin = 0
        for i, p in enumerate(points):
            if p["pin"] == f"{start}/CLK" or p["pin"].startswith(start + "/") and p["pin"].rsplit("/", 1)[1] in ("CLK", "clk"):
                begin = i
                break
            if p["pin"] == start:
                begin = i
                break
        launch = points[begin]["time"] if points and points[begin]["pin"] != start else 0.0
        data = points[begin + 1:]
        capture = None
        period = None
        crpr = 0.0
        for line in capture_part.splitlines():
            m = POINT.match(line)
            if m and period is not None and capture is None:
                pin = m.group("pin")
                if pin.startswith(end + "/") and pin.rsplit("/", 1)[1] in ("CLK", "clk"):
                    capture = float(m.group("nums").split()[-1]) - period
            e = re.match(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock \S+ \((rise|fall) edge\)", line)
            if e and period is None:
                period = float(e.group(2))
            c = re.match(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock reconvergence pessimism", line)
            if c:
                crpr = float(c.group(1))
        if not data:
            raise ValueError(f"path report: no data points on the path to {end}")
        paths.append({"start": start, "end": end, "slack": float(slack.group(1)), "launch": launch,
                      "capture": None if capture is None else capture + crpr, "data": data})
    return paths


def cause(path, args):
    cell = wire = 0.0
    depth = fanout = 0
    for p in path["data"]:
        if p["fanout"] is not None:
            cell += p["delay"]
            depth += 1
            fanout = max(fanout, p["fanout"])
        else:
            wire += p["delay"]
    skew = None if path["capture"] is None else path["launch"] - path["capture"]
    path.update(cell=cell, wire=wire, depth=depth, fanout=fanout, skew=skew)
    if skew is not None and skew > args.clock_ps:
        return "clock"
    if cell + wire > 0 and wire / (cell + wire) > args.wire_share:
        return "wire"
    if fanout > args.fanout:
        return "fanout"
    return "logic depth"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report")
    parser.add_argument("--below", type=float, required=True, help="slack in ps under which a path counts")
    parser.add_argument("--level", required=True)
    parser.add_argument("--clock-ps", type=float, default=15.0)
    parser.add_argument("--wire-share", type=float, default=0.30)
    parser.add_argument("--fanout", type=int, default=16)
    parser.add_argument("--examples", type=int, default=2)
    args = parser.parse_args()
    paths = parse(open(args.report).read())
    if not paths:
        sys.exit(f"path classes: no path in {args.report}")
    counted = [p for p in paths if p["slack"] < args.below]
    classes = collections.defaultdict(list)
    for p in counted:
        classes[(unit(p["start"]), unit(p["end"]), cause(p, args))].append(p)
    print(f"level {args.level}: {len(paths)} endpoints read, {len(counted)} under {args.below:+.1f} ps, "
          f"worst {min(p['slack'] for p in paths):+.1f} ps")
    print(f"{'start':26} {'end':26} {'cause':12} {'paths':>5} {'worst':>7} {'cells':>5} {'wire':>5} {'fanout':>6} {'skew':>6}")
    order = sorted(classes.items(), key=lambda item: min(p["slack"] for p in item[1]))
    for key, group in order:
        w = min(group, key=lambda p: p["slack"])
        skew = "" if w["skew"] is None else f"{w['skew']:+.1f}"
        share = w["wire"] / max(w["cell"] + w["wire"], 1e-9)
        print(f"{key[0]:26} {key[1]:26} {key[2]:12} {len(group):5d} {w['slack']:+7.1f} {w['depth']:5d} "
              f"{100 * share:4.0f}% {w['fanout']:6d} {skew:>6}")
    print()
    for key, group in order:
        for p in sorted(group, key=lambda p: p["slack"])[:args.examples]:
            print(f"  {key[2]:12} {p['slack']:+7.1f}  {p['start']} -> {p['end']}")


if __name__ == "__main__":
    main()
