#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# congestion_hotspots.py : where a global route's overflow lies
# ---------------------------------------------------------------------------
"""Reads the global router's congestion report and counts its overflow by place.

The report (global_route -congestion_report_file, as ``make congestion-probe``
writes it) lists each congested gcell edge with its direction, the nets that
use it, its capacity, usage and overflow, and its box in um. This script
sums them over the whole die, over named windows given on the command line,
and over square bins, and names the nets that recur most in each window.
It exits with 0 once the report is read, and with 2 when the report is
missing, empty or holds a line that it does not understand.
"""

import argparse
import collections
import re
import sys

ENTRY = re.compile(
    r"violation type: (?P<direction>Horizontal|Vertical) congestion\n"
    r"\tsrcs:(?P<nets>[^\n]*)\n"
    r"\tcomment: capacity:(?P<capacity>\d+) usage:(?P<usage>\d+) overflow:(?P<overflow>\d+)\n"
    r"\tbbox = \((?P<x0>[-\d.]+), (?P<y0>[-\d.]+)\) - \((?P<x1>[-\d.]+), (?P<y1>[-\d.]+)\) on Layer [^\n]*\n")


class CannotRun(Exception):
    pass


def read_report(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    entries = []
    position = 0
    for match in ENTRY.finditer(text):
        if match.start() != position:
            line = text[position:match.start()].splitlines()[0]
            raise CannotRun(f"unparsed line in {path}: {line!r}")
        position = match.end()
        entry = match.groupdict()
        entries.append({
            "direction": entry["direction"],
            "nets": [net[4:] for net in entry["nets"].split() if net.startswith("net:")],
            "capacity": int(entry["capacity"]),
            "usage": int(entry["usage"]),
            "overflow": int(entry["overflow"]),
            "centre": ((float(entry["x0"]) + float(entry["x1"])) / 2, (float(entry["y0"]) + float(entry["y1"])) / 2),
        })
    if position != len(text):
        line = text[position:].splitlines()[0]
        raise CannotRun(f"unparsed line in {path}: {line!r}")
    if not entries:
        raise CannotRun(f"{path} lists no congested gcell")
    return entries


def window(text):
    match = re.fullmatch(r"([\w-]+):([-\d.]+),([-\d.]+),([-\d.]+),([-\d.]+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"{text!r} is not NAME:X0,Y0,X1,Y1")
    name, *box = match.groups()
    x0, y0, x1, y1 = map(float, box)
    if x1 <= x0 or y1 <= y0:
        raise argparse.ArgumentTypeError(f"{text!r} is an empty window")
    return name, (x0, y0, x1, y1)


def summary(label, entries, nets=0):
    overflow = sum(entry["overflow"] for entry in entries)
    full = sum(1 for entry in entries if entry["capacity"] == 0)
    vertical = sum(1 for entry in entries if entry["direction"] == "Vertical")
    line = (f"{label:<24} {len(entries):6d} gcells {overflow:6d} overflow {full:6d} without capacity "
            f"{vertical:6d} vertical {len(entries) - vertical:6d} horizontal")
    if nets:
        counts = collections.Counter(net for entry in entries for net in entry["nets"])
        line += "\n" + " " * 25 + "nets seen most: " + ", ".join(f"{net} ({count})"
                                                                 for net, count in counts.most_common(nets))
    return line


def main(arguments):
    entries = read_report(arguments.report)
    print(f"congestion_hotspots: {arguments.report}")
    print(summary("whole die", entries))
    for name, (x0, y0, x1, y1) in arguments.window:
        inside = [entry for entry in entries if x0 <= entry["centre"][0] < x1 and y0 <= entry["centre"][1] < y1]
        print(summary(f"{name}", inside, nets=3))
    bins = collections.defaultdict(list)
    for entry in entries:
        x, y = entry["centre"]
        bins[(int(x // arguments.bin), int(y // arguments.bin))].append(entry)
    ranked = sorted(bins.items(), key=lambda item: -sum(entry["overflow"] for entry in item[1]))
    print(f"bins of {arguments.bin:g} um with the most overflow")
    for (column, row), inside in ranked[:arguments.most]:
        label = (f"x {column * arguments.bin:g}-{(column + 1) * arguments.bin:g} "
                 f"y {row * arguments.bin:g}-{(row + 1) * arguments.bin:g}")
        print(summary(label, inside))
    return 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--window", type=window, action="append", default=[],
                        help="NAME:X0,Y0,X1,Y1 in um, counted by gcell centre; repeatable")
    parser.add_argument("--bin", type=float, default=100.0, help="side of the square bins in um")
    parser.add_argument("--most", type=int, default=8, help="bins listed")
    options = parser.parse_args()
    try:
        sys.exit(main(options))
    except CannotRun as error:
        print(f"congestion_hotspots: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
