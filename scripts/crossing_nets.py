#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# crossing_nets.py : nets that must go round a block of SRAMs
# ---------------------------------------------------------------------------
"""Counts the nets that have pins on both sides, south and north, of a group of SRAMs.

The SRAMs named (instance names ending in the given words) are taken as one
block, from their joint bounding box. A net counts when it has a pin below the
block and a pin above it, both within the block's width: no vertical wire can
join them through the block, so its route goes round. Pins are taken at the
centres of their cells (standard cells), of their shapes (SRAM pins) or of
their port shapes. It exits with 0 once the database is read, and with 2 when
it cannot read the database or finds none of the SRAMs.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
from check_floorplan import CannotRun  # noqa: E402


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("--srams", default="u_fragment_1.u_macro,u_fragment_2.u_macro",
                        help="comma-separated endings of the SRAM instance names that form the block")
    arguments = parser.parse_args()
    odb = check_floorplan.odb
    if not os.path.isfile(arguments.database):
        raise CannotRun(f"no database {arguments.database}")
    database = odb.read_db(odb.dbDatabase.create(), arguments.database)
    if database is None or database.getChip() is None:
        raise CannotRun(f"{arguments.database} holds no design")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    endings = [ending for ending in arguments.srams.split(",") if ending]
    srams = {}
    for inst in block.getInsts():
        for ending in endings:
            if inst.getName().endswith(ending):
                srams[ending] = inst
    missing = [ending for ending in endings if ending not in srams]
    if missing:
        raise CannotRun(f"no SRAM instance ending in {', '.join(missing)}")
    boxes = [inst.getBBox() for inst in srams.values()]
    x0, y0 = min(box.xMin() for box in boxes), min(box.yMin() for box in boxes)
    x1, y1 = max(box.xMax() for box in boxes), max(box.yMax() for box in boxes)

    crossing = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        places = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                found, x, y = iterm.getAvgXY()
                places.append((x, y) if found else centre(inst.getBBox()))
            else:
                places.append(centre(inst.getBBox()))
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            places.append(centre(box))
        within = [(x, y) for x, y in places if x0 <= x <= x1]
        if any(y < y0 for _, y in within) and any(y > y1 for _, y in within):
            crossing += 1
    print(f"crossing_nets: {arguments.database}")
    print(f"block of {', '.join(sorted(inst.getName() for inst in srams.values()))}: "
          f"x {x0 / dbu:.1f} to {x1 / dbu:.1f} um, y {y0 / dbu:.1f} to {y1 / dbu:.1f} um")
    print(f"{crossing} nets have pins both south and north of the block within its width")
    return 0


if __name__ == "__main__":
    check_floorplan.run("crossing_nets", main, __file__)
