#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# revision_identity.py : frozen layout of two revisions compared
# ---------------------------------------------------------------------------
"""Pins, SRAM places and power grid of two rohc_gse databases compared."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan
from check_floorplan import CannotRun

EXAMPLES = 10
# Cells named in the RTL (registers, clock gates, kept cells) are common to
# both revisions where their names match; the flow's gate copies are not.
RTL_PREFIX = "u_"
COPY_MARK = "_copy_"


# ---------------------------------------------------------------------------
# Frozen layout of one database
# ---------------------------------------------------------------------------
def frozen_layout(path):
    import odb

    if not os.path.isfile(path):
        raise CannotRun(f"no database {path}")
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        raise CannotRun(f"{path} holds no design")
    block = database.getChip().getBlock()

    pins = {}
    for bterm in block.getBTerms():
        shapes = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.add((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins[bterm.getName()] = shapes

    srams = {}
    cells = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            x, y = inst.getLocation()
            srams[inst.getName()] = (inst.getMaster().getName(), x, y, str(inst.getOrient()))
        elif inst.getName().startswith(RTL_PREFIX) and COPY_MARK not in inst.getName():
            box = inst.getBBox()
            cells[inst.getName()] = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)

    grid = {}
    for net in block.getNets():
        shapes = set()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = f"via {via.getName()}"
                else:
                    layer = box.getTechLayer().getName()
                shapes.add((layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if shapes:
            grid[net.getName()] = shapes

    for name, found in (("pins", pins), ("SRAMs", srams), ("power grid shapes", grid)):
        if not found:
            raise CannotRun(f"{path} holds no {name}")
    return block.getDbUnitsPerMicron(), pins, srams, grid, cells


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
def shape_text(shape, dbu):
    layer, *box = shape
    return f"{layer} ({', '.join(f'{value / dbu:.3f}' for value in box)})"


def compare(kind, first, second, describe):
    """Prints the entries that differ; returns their number."""
    lines = []
    for name in sorted(set(first) | set(second)):
        if name not in second:
            lines.append(f"{name} only in the first database")
        elif name not in first:
            lines.append(f"{name} only in the second database")
        elif first[name] != second[name]:
            lines.append(f"{name}: {describe(first[name], second[name])}")
    for line in lines[:EXAMPLES]:
        print(f"FAIL  {kind:<5} {line}")
    if len(lines) > EXAMPLES:
        print(f"FAIL  {kind:<5} {len(lines) - EXAMPLES} more")
    return len(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="final database of one revision (.odb)")
    parser.add_argument("second", help="final database of the other revision (.odb)")
    arguments = parser.parse_args()

    dbu, first_pins, first_srams, first_grid, first_cells = frozen_layout(arguments.first)
    second_dbu, second_pins, second_srams, second_grid, second_cells = frozen_layout(arguments.second)
    if dbu != second_dbu:
        raise CannotRun(f"database units differ, {dbu} and {second_dbu} per um")
    print(f"revision_identity: {arguments.first} against {arguments.second}")

    def shape_change(first, second):
        missing = sorted(first - second)
        added = sorted(second - first)
        text = f"{len(missing)} shapes only in the first, {len(added)} only in the second"
        if missing:
            text += f", {shape_text(missing[0], dbu)}"
        if added:
            text += f"{' against' if missing else ','} {shape_text(added[0], dbu)}"
        return text

    def sram_change(first, second):
        return (f"{first[0]} {first[3]} at ({first[1] / dbu:.3f}, {first[2] / dbu:.3f}) against "
                f"{second[0]} {second[3]} at ({second[1] / dbu:.3f}, {second[2] / dbu:.3f})")

    pin_shapes = sum(len(shapes) for shapes in first_pins.values())
    grid_shapes = sum(len(shapes) for shapes in first_grid.values())
    differences = 0
    for kind, first, second, describe, summary in (
        ("pins", first_pins, second_pins, shape_change, f"{len(first_pins)} ports with {pin_shapes} shapes"),
        ("SRAM", first_srams, second_srams, sram_change, f"{len(first_srams)} macros"),
        ("grid", first_grid, second_grid, shape_change, f"{len(first_grid)} nets with {grid_shapes} shapes"),
    ):
        found = compare(kind, first, second, describe)
        if not found:
            print(f"pass  {kind:<5} {summary} equal")
        differences += found

    # How far the common cells moved; a figure for the record, not a check
    moves = sorted(((first_cells[name][0] - second_cells[name][0]) ** 2 +
                    (first_cells[name][1] - second_cells[name][1]) ** 2) ** 0.5 / dbu
                   for name in set(first_cells) & set(second_cells))
    if moves:
        print(f"      cells {len(moves)} common cells moved by {sum(moves) / len(moves):.2f} um on average, "
              f"{moves[int(0.95 * (len(moves) - 1))]:.2f} um at the 95th percentile, {moves[-1]:.2f} um at most; "
              f"{len(first_cells) - len(moves)} only in the first, {len(second_cells) - len(moves)} only in the second")

    if differences:
        print(f"revision_identity: {differences} {'entry differs' if differences == 1 else 'entries differ'}")
        return 1
    print("revision_identity: pins, SRAM places and power grid are identical")
    return 0


if __name__ == "__main__":
    check_floorplan.run("revision_identity", main, __file__)
