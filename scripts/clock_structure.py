#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_structure.py : clock structure cells and area by class and region
# ---------------------------------------------------------------------------
"""Counts the cells of each clock network, by class and by floorplan region, from a database."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_report import CannotRun, entry, floorplan_checker  # noqa: E402

# Classes, tried in order on each cell that drives a clock net. A cell that
# drives an SRAM clock pin is an SRAM tap whatever its name.
CLASSES = [
    ("gate copies", re.compile(r"_copy_\d+$"), "gate"),
    ("stage gates", re.compile(r"^clock_stage_\d+$"), "gate"),
    ("gates", re.compile(r""), "gate"),
    ("padding", re.compile(r"^(route_)?skew_pad_\d+$"), "buffer"),
    ("leaf buffers", re.compile(r"^clock_leaf_\d+$"), "buffer"),
    ("region roots", re.compile(r"^clock_region_\w+$"), "buffer"),
    ("balance buffers", re.compile(r"^(route_)?clock_balance_?\d+$"), "buffer"),
    ("tree buffers", re.compile(r"^(clkbuf|delaybuf|clkload)_\w+$"), "buffer"),
    ("fanout buffers", re.compile(r"^fanout_\d+_\w+$"), "buffer"),
]
ORDER = ["gates", "gate copies", "stage gates", "stage ties", "leaf buffers", "tree buffers", "fanout buffers",
         "region roots", "balance buffers", "padding", "SRAM taps"]
WIRED = ("tree buffers", "fanout buffers", "region roots", "balance buffers")
GATE_MASTER = re.compile(r"^sg13g2_s?lgcp_\d+$")
BUFFER_MASTER = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")
SRAM_CLOCK_PINS = ("A_CLK", "B_CLK")


def classify(name, master, drives_sram):
    """Class of one clock cell; None for a cell that no rule names."""
    if drives_sram and BUFFER_MASTER.match(master):
        return "SRAM taps"
    kind = "gate" if GATE_MASTER.match(master) else "buffer" if BUFFER_MASTER.match(master) else None
    for label, pattern, wanted in CLASSES:
        if wanted == kind and pattern.search(name):
            return label
    return None


# ---------------------------------------------------------------------------
# In an openroad Python session
# ---------------------------------------------------------------------------
def count(database, settings, clocks, points=None):
    checker = floorplan_checker(database, settings)
    block = checker.block
    if checker.failures:
        raise CannotRun(checker.failures[0])
    regions = checker.regions()

    # Clock nets from each clock input port, through every buffer, inverter
    # and clock gate that they reach
    roots = []
    for name in clocks:
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            raise CannotRun(f"no clock port {name}")
        roots.append(bterm.getNet())

    def placed(inst):
        box = checker.box(inst)
        centre = (box[0] + box[2]) / 2
        region = next((name for name, outline in regions.items() if outline[0] <= centre <= outline[2]), None)
        if region is None:
            raise CannotRun(f"{inst.getName()} lies outside every region")
        return region, (box[2] - box[0]) * (box[3] - box[1])

    cells = {}
    boxes = {}
    wires = []
    unnamed = []
    for root in roots:
        clock = root.getName()
        pending = [root]
        seen = {root.getName()}
        while pending:
            net = pending.pop()
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if not (GATE_MASTER.match(master) or BUFFER_MASTER.match(master)):
                    continue
                if GATE_MASTER.match(master) and iterm.getMTerm().getName() != "CLK":
                    continue
                output = next((term for term in inst.getITerms() if term.isOutputSignal()), None)
                if output is None or output.getNet() is None or inst.getName() in cells:
                    continue
                out_net = output.getNet()
                drives_sram = any(load.getInst().getMaster().isBlock() and load.getMTerm().getName() in SRAM_CLOCK_PINS
                                  for load in out_net.getITerms())
                label = classify(inst.getName(), master, drives_sram)
                if label is None:
                    unnamed.append(inst.getName())
                    continue
                cells[inst.getName()] = (clock, label, master, *placed(inst))
                boxes[inst.getName()] = checker.box(inst)
                if label in WIRED:
                    wires.extend((label, inst, load.getInst()) for load in out_net.getITerms() if load.isInputSignal())
                if label == "stage gates":
                    tie = inst.findITerm("GATE").getNet().getFirstOutput()
                    if tie is None or not tie.getInst().getMaster().getName().startswith("sg13g2_tie"):
                        raise CannotRun(f"{inst.getName()} is held open by no tie cell")
                    cells[tie.getInst().getName()] = (clock, "stage ties", tie.getInst().getMaster().getName(),
                                                      *placed(tie.getInst()))
                if out_net.getName() not in seen:
                    seen.add(out_net.getName())
                    pending.append(out_net)
    if unnamed:
        raise CannotRun(f"{len(unnamed)} clock cells fit no class, e.g. {unnamed[0]}")

    if points:
        write_points(points, checker, cells, boxes, wires)

    names = list(regions)
    totals = {}
    for clock, label, master, region, cell_area in cells.values():
        entry = totals.setdefault((clock, label), {"cells": 0, "area": 0.0, "masters": {}, "regions": dict.fromkeys(names, 0.0)})
        entry["cells"] += 1
        entry["area"] += cell_area
        entry["masters"][master] = entry["masters"].get(master, 0) + 1
        entry["regions"][region] += cell_area

    short = {name: name.split(",")[0] for name in names}
    print(f"clock_structure: {database}")
    print(f"CLASS {'clock':<9} {'class':<16} {'cells':>6} {'area um2':>10} "
          + " ".join(f"{short[name]:>15}" for name in names) + "  masters")
    for clock in sorted({key[0] for key in totals}):
        rows = [(label, totals[(clock, label)]) for label in ORDER if (clock, label) in totals]
        for label, entry in rows:
            masters = ", ".join(f"{count} {master.replace('sg13g2_', '')}" for master, count in sorted(entry["masters"].items()))
            print(f"CLASS {clock:<9} {label:<16} {entry['cells']:6d} {entry['area']:10.0f} "
                  + " ".join(f"{entry['regions'][name]:15.0f}" for name in names) + f"  {masters}")
        print(f"TOTAL {clock:<9} {'all classes':<16} {sum(e['cells'] for _, e in rows):6d} "
              f"{sum(e['area'] for _, e in rows):10.0f} "
              + " ".join(f"{sum(e['regions'][name] for _, e in rows):15.0f}" for name in names))
    return 0


def write_points(path, checker, cells, boxes, wires):
    """Outlines of the core, the SRAMs and each clock cell, and the tree's wires, for the picture."""
    def centre(box):
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    with open(path, "w") as handle:
        handle.write("CORE %.2f %.2f %.2f %.2f\n" % tuple(checker.core))
        for inst in checker.macros.values():
            handle.write("MACRO %.2f %.2f %.2f %.2f\n" % tuple(checker.box(inst)))
        for name, (clock, label, master, region, cell_area) in cells.items():
            if name in boxes:
                handle.write("CELL %s %.2f %.2f\n" % ((label.replace(" ", "_"),) + centre(boxes[name])))
        for label, driver, load in wires:
            handle.write("WIRE %s %.2f %.2f %.2f %.2f\n" % ((label.replace(" ", "_"),) + centre(checker.box(driver))
                                                           + centre(checker.box(load))))


def run_session(database, settings, clocks, points):
    command = ["openroad", "-python", "-no_splash", os.path.abspath(__file__), "--session",
               "--settings", settings, "--clocks", clocks, database]
    if points:
        command[-1:-1] = ["--points", os.path.abspath(points)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except FileNotFoundError:
        raise CannotRun("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise CannotRun("the openroad session timed out")
    lines = [line for line in result.stdout.splitlines() if re.match(r"(clock_structure:|CLASS|TOTAL) ", line)]
    if result.returncode != 0 or not any(line.startswith("TOTAL ") for line in lines):
        message = (result.stderr.strip().splitlines() or result.stdout.strip().splitlines() or ["no output"])[-1]
        raise CannotRun(f"the openroad session failed (exit {result.returncode}): {message}")
    return lines


def main(options):
    for path in (options.database, options.settings):
        if not os.path.isfile(path):
            raise CannotRun(f"no file {path}")
    for line in run_session(options.database, options.settings, options.clocks, options.points):
        print(line)
    return 0


def arguments_parser():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", help="database with a clock tree (.odb)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--clocks", default="core_clk,apb_clk", help="clock ports, separated by commas")
    parser.add_argument("--points", help="also write the cells and tree wires for flow/clock_picture.py")
    parser.add_argument("--session", action="store_true", help=argparse.SUPPRESS)
    return parser


if __name__ == "__main__":
    arguments = arguments_parser().parse_args()
    if arguments.session:
        entry("clock_structure", lambda: count(arguments.database, arguments.settings, arguments.clocks.split(","),
                                               arguments.points))
    else:
        entry("clock_structure", lambda: main(arguments))
