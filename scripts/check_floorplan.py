#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan targets
# ---------------------------------------------------------------------------
"""Placed rohc_gse database and flow settings against the floorplan targets."""

import argparse
import fnmatch
import os
import re
import shutil
import sys

# ---------------------------------------------------------------------------
# Targets of the specification
# ---------------------------------------------------------------------------
# The final revision adds about 8% of logic, mostly in the compressor
FINAL_GROWTH = 0.08
FINAL_UNIT = "u_rohc_compressor"
REGION_LIMIT_PCT = 56.0
SCAN_CHAINS = 9
CORE_CHAINS = 8
CONTEXT_WEST_OFFSET_UM = 40.0
FACING_CLEARANCE_UM = 100.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SUPPLY_NETS = ("VDD", "VSS")

# Pin edge of each SRAM, north to south in each bank
PIN_EDGES = {
    "static_0": "south", "dynamic_0": "north", "dynamic_1": "south",
    "dynamic_2": "north", "static_1": "south", "static_2": "north",
    "fragment_0": "south", "fragment_1": "north",
    "fragment_2": "south", "fragment_3": "north",
}

# Logic bands between facing SRAMs: north macro, south macro
BANDS = {
    "A": ("static_0", "dynamic_0"),
    "B": ("dynamic_1", "dynamic_2"),
    "C": ("static_1", "static_2"),
    "D": ("fragment_0", "fragment_1"),
    "E": ("fragment_2", "fragment_3"),
}

# Port groups: pattern, edge, band (None for the central column)
PIN_GROUPS = [
    ("s_axis_*", "west", "B"),
    ("dfl_*", "east", "D"),
    ("m_axis_*", "east", "E"),
    ("apb_*", "north", None),
    ("scan_*", "north", None),
    ("core_clk", "south", None),
    ("core_rst_n", "south", None),
]

FILL_MASTERS = ("sg13g2_fill_*", "sg13g2_decap_*")


class CannotRun(Exception):
    pass


# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------
# flow/settings.tcl holds only plain settings, and blocks of settings that one
# revision's flow folder overrides; those apply only to that revision.
REVISION_BLOCK = re.compile(r'if \{\[info exists ::env\(FLOW_DIR\)\] && '
                            r'\[file tail \$::env\(FLOW_DIR\)\] eq "(\w+)"\} \{')


def read_settings(path, revision=None):
    settings = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"settings: {error}")
    block = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        opener = REVISION_BLOCK.fullmatch(text)
        if opener and block is None:
            block = opener.group(1)
            continue
        if text == "}" and block is not None:
            block = None
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(\{[^}]*\}|\S+)", text)
        if not match:
            raise CannotRun(f"{path}:{number}: line not understood: {text}")
        if block is not None and block != revision:
            continue
        name, value = match.groups()
        if value.startswith("{"):
            settings[name] = [number_or_text(word) for word in value[1:-1].split()]
        else:
            settings[name] = number_or_text(value)
    if block is not None:
        raise CannotRun(f"{path}: block for revision {block} is not closed")
    return settings


def number_or_text(word):
    try:
        return float(word)
    except ValueError:
        return word


def setting(settings, name):
    if name not in settings:
        raise CannotRun(f"settings: '{name}' is not set")
    return settings[name]


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
class Checker:
    def __init__(self, block, settings):
        self.block = block
        self.settings = settings
        self.dbu = block.getDbUnitsPerMicron()
        self.failures = []
        core = block.getCoreArea()
        self.core = [self.um(core.xMin()), self.um(core.yMin()), self.um(core.xMax()), self.um(core.yMax())]
        die = block.getDieArea()
        self.die = [self.um(die.xMin()), self.um(die.yMin()), self.um(die.xMax()), self.um(die.yMax())]
        self.macros = {}
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                match = re.search(r"u_(static|dynamic|fragment)_(\d+)[./]u_macro$", inst.getName())
                if not match:
                    self.fail(f"macro {inst.getName()} belongs to no bank")
                    continue
                self.macros[f"{match.group(1)}_{match.group(2)}"] = inst

    def um(self, value):
        return value / self.dbu

    def box(self, inst):
        box = inst.getBBox()
        return [self.um(box.xMin()), self.um(box.yMin()), self.um(box.xMax()), self.um(box.yMax())]

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL  {text}")

    def report(self, text):
        print(f"      {text}")

    # Macros ----------------------------------------------------------------
    def check_macros(self):
        expected = [name for name in PIN_EDGES if not name.startswith("fragment")]
        fragments = sorted(name for name in self.macros if name.startswith("fragment"))
        if not 2 <= len(fragments) <= 4:
            self.fail(f"{len(fragments)} fragment buffers, 2 to 4 expected")
        for name in expected + fragments:
            if name not in self.macros:
                self.fail(f"macro {name} is missing")
        tiers = setting(self.settings, "context_tiers") + setting(self.settings, "fragment_tiers")
        for name, edge in zip(tiers[0::2], tiers[1::2]):
            if PIN_EDGES.get(name) != edge:
                self.fail(f"settings face {name} {edge}, the floorplan has {PIN_EDGES.get(name)}")

        boxes = {name: self.box(inst) for name, inst in self.macros.items()}
        for name, inst in sorted(self.macros.items()):
            box = boxes[name]
            if str(inst.getPlacementStatus()) not in ("FIRM", "LOCKED", "COVER"):
                self.fail(f"{name} is not fixed ({inst.getPlacementStatus()})")
            if box[0] < self.core[0] or box[1] < self.core[1] or box[2] > self.core[2] or box[3] > self.core[3]:
                self.fail(f"{name} lies outside the core")
            for other, other_box in boxes.items():
                if other < name and overlap(box, other_box):
                    self.fail(f"{name} overlaps {other}")
            edge = self.pin_edge(inst, box)
            want = PIN_EDGES.get(name)
            if edge != want:
                self.fail(f"{name} ({inst.getOrient()}) has its pins on the {edge} edge, {want} expected")
            clearance = self.clearance(name, box, edge, boxes)
            if clearance < FACING_CLEARANCE_UM:
                self.fail(f"{name} pin edge faces {clearance:.1f} um of logic, {FACING_CLEARANCE_UM:.0f} needed")
            self.report(f"{name:<11} {str(inst.getOrient()):<3} x {box[0]:8.2f} y {box[1]:8.2f} pins {edge}, "
                        f"{clearance:6.1f} um of band")
            if name.startswith("fragment"):
                if abs(box[2] - self.core[2]) > 0.5:
                    self.fail(f"{name} is not flush with the east core edge")
            elif abs(box[0] - self.core[0] - CONTEXT_WEST_OFFSET_UM) > 0.5:
                self.fail(f"{name} is not {CONTEXT_WEST_OFFSET_UM:.0f} um from the west core edge")

    def pin_edge(self, inst, box):
        signal_y = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            found, x, y = iterm.getAvgXY()
            if found:
                signal_y.append(self.um(y))
        if not signal_y:
            return "none"
        middle = (box[1] + box[3]) / 2
        if all(y < middle for y in signal_y):
            return "south"
        if all(y > middle for y in signal_y):
            return "north"
        return "mixed"

    def clearance(self, name, box, edge, boxes):
        if edge == "south":
            limit = box[1] - self.core[1]
            for other, other_box in boxes.items():
                if other != name and spans(box, other_box) and other_box[3] <= box[1]:
                    limit = min(limit, box[1] - other_box[3])
        elif edge == "north":
            limit = self.core[3] - box[3]
            for other, other_box in boxes.items():
                if other != name and spans(box, other_box) and other_box[1] >= box[3]:
                    limit = min(limit, other_box[1] - box[3])
        else:
            limit = 0.0
        return limit

    def band(self, name):
        north, south = BANDS[name]
        if north not in self.macros or south not in self.macros:
            return None
        return self.box(self.macros[south])[3], self.box(self.macros[north])[1]

    def column(self):
        west = max((self.box(inst)[2] for name, inst in self.macros.items() if not name.startswith("fragment")),
                   default=self.core[0])
        east = min((self.box(inst)[0] for name, inst in self.macros.items() if name.startswith("fragment")),
                   default=self.core[2])
        return west, east

    # Utilization and keep-outs ----------------------------------------------
    def regions(self):
        """The three regions of the floorplan: west bank, central column, bands D and E."""
        west, east = self.column()
        return {
            "west bank, bands A to C": [self.core[0], self.core[1], west, self.core[3]],
            "central column": [west, self.core[1], east, self.core[3]],
            "bands D and E": [east, self.core[1], self.core[2], self.core[3]],
        }

    def free_area(self, outline):
        """Area of an outline less the SRAMs over it."""
        return area(outline) - sum(area(intersection(outline, self.box(inst))) for inst in self.macros.values())

    def placed_cells(self):
        """Each placed standard cell but fill, with its box; unplaced cells are failures."""
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or any(fnmatch.fnmatch(master.getName(), pattern) for pattern in FILL_MASTERS):
                continue
            if not inst.isPlaced():
                self.fail(f"{inst.getName()} is not placed")
                continue
            yield inst, self.box(inst)

    def cell_areas(self, regions):
        """Cell area by region, cells by their centre: in all, and of the final revision's unit."""
        cell_area = dict.fromkeys(regions, 0.0)
        compressor_area = dict.fromkeys(regions, 0.0)
        for inst, box in self.placed_cells():
            centre_x = (box[0] + box[2]) / 2
            for region, outline in regions.items():
                if outline[0] <= centre_x < outline[2] or (region == "bands D and E" and centre_x == outline[2]):
                    cell_area[region] += area(box)
                    if inst.getName().startswith(FINAL_UNIT):
                        compressor_area[region] += area(box)
                    break
        return cell_area, compressor_area

    def check_regions(self, estimate_final=True):
        regions = self.regions()
        cell_area, compressor_area = self.cell_areas(regions)
        halo_x = float(setting(self.settings, "macro_halo_x"))
        halo_y = float(setting(self.settings, "macro_halo_y"))
        if halo_x <= 0 or halo_y <= 0:
            self.fail(f"macro keep-outs of {halo_x} x {halo_y} um, both must be positive")
        keepouts = [(name, grow(self.box(inst), halo_x, halo_y)) for name, inst in self.macros.items()]
        intruders = 0
        for inst, box in self.placed_cells():
            for name, keepout in keepouts:
                if overlap(box, keepout):
                    intruders += 1
                    if intruders <= 5:
                        self.fail(f"{inst.getName()} lies in the keep-out of {name}")
        if intruders > 5:
            self.fail(f"{intruders} cells lie in macro keep-outs in all")
        self.report(f"keep-outs {halo_x:.1f} um east and west, {halo_y:.1f} um north and south")

        for region, outline in regions.items():
            free = self.free_area(outline)
            percent = 100.0 * cell_area[region] / free if free > 0 else 100.0
            verdict = "FAIL" if percent > REGION_LIMIT_PCT else "pass"
            print(f"{verdict:<5} utilization {region:<24} {percent:5.1f}% of {free / 1e6:6.3f} mm2 "
                  f"(limit {REGION_LIMIT_PCT:.0f}%)")
            if percent > REGION_LIMIT_PCT:
                self.failures.append(f"utilization of {region}")

        # Final revision: its growth lands where the compressor's cells lie.
        # A database of the final revision is measured as it stands.
        if not estimate_final:
            return
        compressor_total = sum(compressor_area.values())
        if compressor_total <= 0:
            self.fail(f"no cell of {FINAL_UNIT} found to place the final revision's growth")
            return
        growth = FINAL_GROWTH * sum(cell_area.values())
        for region, outline in regions.items():
            free = self.free_area(outline)
            grown = cell_area[region] + growth * compressor_area[region] / compressor_total
            percent = 100.0 * grown / free if free > 0 else 100.0
            verdict = "FAIL" if percent > REGION_LIMIT_PCT else "pass"
            print(f"{verdict:<5} final estimate {region:<24} {percent:5.1f}% (limit {REGION_LIMIT_PCT:.0f}%)")
            if percent > REGION_LIMIT_PCT:
                self.failures.append(f"final revision estimate of {region}")

    # Pins and layers -----------------------------------------------------------
    def check_pins(self):
        west, east = self.column()
        die_centre = (self.die[0] + self.die[2]) / 2
        for bterm in self.block.getBTerms():
            name = bterm.getName()
            net = bterm.getNet()
            supply = net is not None and net.getSigType() in ("POWER", "GROUND")
            pins = bterm.getBPins()
            if not pins:
                self.fail(f"port {name} has no pin")
                continue
            for bpin in pins:
                for shape in bpin.getBoxes():
                    layer = shape.getTechLayer().getName()
                    if supply and layer != SUPPLY_PIN_LAYER:
                        self.fail(f"supply pin {name} on {layer}")
                    if not supply and layer not in SIGNAL_LAYERS:
                        self.fail(f"signal pin {name} on {layer}")
            if supply:
                continue
            group = next(((edge, band) for pattern, edge, band in PIN_GROUPS if fnmatch.fnmatch(name, pattern)), None)
            if group is None:
                self.fail(f"port {name} belongs to no pin group")
                continue
            edge, band = group
            box = bterm.getBBox()
            x = self.um((box.xMin() + box.xMax()) / 2)
            y = self.um((box.yMin() + box.yMax()) / 2)
            side = self.side(x, y)
            if side != edge:
                self.fail(f"port {name} lies on the {side} edge, {edge} expected")
            elif band is not None:
                span = self.band(band)
                if span is None or not span[0] <= y <= span[1]:
                    self.fail(f"port {name} at y {y:.1f} lies outside band {band}")
            elif edge == "north" and not west <= x <= east:
                self.fail(f"port {name} at x {x:.1f} lies outside the central column")
            elif edge == "south" and abs(x - die_centre) > 0.05 * (self.die[2] - self.die[0]):
                self.fail(f"port {name} at x {x:.1f} is not at the south edge centre")
        self.report(f"{len(self.block.getBTerms())} ports on their edges")

        names = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
        signal = [str(layer) for layer in setting(self.settings, "signal_layers")]
        for layer in signal:
            if layer not in SIGNAL_LAYERS:
                self.fail(f"settings route signals on {layer}")
        if len(signal) != 2 or names.index(signal[0]) > names.index(signal[1]):
            self.fail(f"settings give signal layers {signal}, a lowest and a highest expected")
        for layer in ("pin_layer_east", "pin_layer_north"):
            if setting(self.settings, layer) not in SIGNAL_LAYERS:
                self.fail(f"settings put {layer} on {setting(self.settings, layer)}")
        if setting(self.settings, "supply_pin_layer") != SUPPLY_PIN_LAYER:
            self.fail(f"settings put the supply pins on {setting(self.settings, 'supply_pin_layer')}")

        for net in self.block.getNets():
            for swire in net.getSWires():
                for wire in swire.getWires():
                    layer = wire.getTechLayer().getName() if not wire.isVia() else None
                    if layer == CHIP_LAYER:
                        self.fail(f"{net.getName()} has supply wiring on {CHIP_LAYER}")
                        break
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            wire = net.getWire()
            if wire is not None:
                layer = wire_layer_outside(wire, SIGNAL_LAYERS)
                if layer is not None:
                    self.fail(f"{net.getName()} routed on {layer}")
        for name in SUPPLY_NETS:
            net = self.block.findNet(name)
            if net is None or not net.getBTerms():
                self.fail(f"supply net {name} has no block pin")
        self.report(f"signals on {signal[0]} to {signal[-1]}, supply pins on {SUPPLY_PIN_LAYER}, nothing on {CHIP_LAYER}")

    def side(self, x, y):
        distances = {
            "west": x - self.die[0], "east": self.die[2] - x,
            "south": y - self.die[1], "north": self.die[3] - y,
        }
        return min(distances, key=distances.get)

    # Scan chains ----------------------------------------------------------------
    def check_scan(self):
        chains = int(setting(self.settings, "core_chains")) + 1
        if chains != SCAN_CHAINS:
            self.fail(f"settings give {chains} chains, {SCAN_CHAINS} expected")
        sync_pattern = str(setting(self.settings, "sync_first_stage"))
        scan_en = self.block.findNet(self.block.findBTerm("scan_en").getNet().getName())
        enabled = set(sink.getInst().getName() for sink in self.sinks(scan_en) if sink.getMTerm().getName() == "SCE")

        scan_flops = set(inst.getName() for inst in self.block.getInsts()
                         if inst.findITerm("SCD") is not None and inst.findITerm("Q") is not None)
        seen = set()
        lengths = {}
        for chain in range(SCAN_CHAINS):
            scan_in = self.block.findBTerm(f"scan_in[{chain}]")
            scan_out = self.block.findBTerm(f"scan_out[{chain}]")
            if scan_in is None or scan_out is None or scan_in.getNet() is None:
                self.fail(f"chain {chain} has no scan ports")
                continue
            net = scan_in.getNet()
            flops = []
            clocks = set()
            while True:
                sinks = [sink for sink in self.sinks(net) if sink.getMTerm().getName() == "SCD"]
                if self.reaches_port(net, scan_out.getName()):
                    if sinks:
                        self.fail(f"chain {chain} continues past scan_out[{chain}]")
                    break
                if len(sinks) != 1:
                    self.fail(f"chain {chain} forks or breaks after {len(flops)} flops")
                    break
                inst = sinks[0].getInst()
                if inst.getName() in seen:
                    self.fail(f"chain {chain} meets {inst.getName()} twice")
                    break
                seen.add(inst.getName())
                flops.append(inst)
                clocks.add(self.clock_root(inst.findITerm("CLK")))
                net = inst.findITerm("Q").getNet()
                if net is None:
                    self.fail(f"chain {chain} breaks at {inst.getName()}")
                    break
            lengths[chain] = len(flops)
            want = "apb_clk" if chain == SCAN_CHAINS - 1 else "core_clk"
            if clocks != {want}:
                self.fail(f"chain {chain} is clocked by {sorted(clocks)}, {want} expected")
            if flops and fnmatch.fnmatch(flops[-1].getName(), sync_pattern):
                self.fail(f"chain {chain} ends on synchronizer first stage {flops[-1].getName()}")
            self.report(f"chain {chain}: {len(flops):5d} flops on {', '.join(sorted(clocks))}")

        core = [lengths.get(chain, 0) for chain in range(CORE_CHAINS)]
        if max(core) - min(core) > 1:
            self.fail(f"core_clk chains of {min(core)} to {max(core)} flops differ by more than one")
        missing = scan_flops - seen
        if missing:
            self.fail(f"{len(missing)} scan flops are on no chain, e.g. {sorted(missing)[0]}")
        unenabled = scan_flops - enabled
        if unenabled:
            self.fail(f"{len(unenabled)} scan flops miss scan_en, e.g. {sorted(unenabled)[0]}")

    def sinks(self, net, depth=0):
        """Input pins on a net, looking through buffers and inverters."""
        found = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
            inputs = [term for term in inst.getITerms() if term.isInputSignal()]
            if len(inputs) == 1 and len(outputs) == 1 and re.match(r"sg13g2_(buf|inv|dlygate)", inst.getMaster().getName()):
                if outputs[0].getNet() is not None and depth < 50:
                    found.extend(self.sinks(outputs[0].getNet(), depth + 1))
            else:
                found.append(iterm)
        return found

    def reaches_port(self, net, port, depth=0):
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        for iterm in net.getITerms():
            if iterm.isInputSignal() and re.match(r"sg13g2_(buf|inv|dlygate)", iterm.getInst().getMaster().getName()):
                output = [term for term in iterm.getInst().getITerms() if term.isOutputSignal()][0]
                if output.getNet() is not None and depth < 50 and self.reaches_port(output.getNet(), port, depth + 1):
                    return True
        return False

    def clock_root(self, iterm):
        net = iterm.getNet() if iterm is not None else None
        for _ in range(100):
            if net is None:
                break
            if net.getBTerms():
                return net.getBTerms()[0].getName()
            driver = net.getFirstOutput()
            if driver is None:
                break
            inst = driver.getInst()
            upstream = inst.findITerm("CLK") or inst.findITerm("A")
            if upstream is None:
                break
            net = upstream.getNet()
        return "none"


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def spans(first, second):
    return first[0] < second[2] and second[0] < first[2]


def grow(box, x, y):
    return [box[0] - x, box[1] - y, box[2] + x, box[3] + y]


def intersection(first, second):
    return [max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3])]


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def wire_layer_outside(wire, layers):
    """The first layer outside layers on which wire has a point, or None."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return None
        if opcode in points and decoder.getLayer().getName() not in layers:
            return decoder.getLayer().getName()


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--revision", choices=("base", "final"), default="base",
                        help="final: the database holds the final revision, so no growth is estimated")
    parser.add_argument("database")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings, arguments.revision)
    if not os.path.isfile(arguments.database):
        raise CannotRun(f"no database {arguments.database}")

    database = odb.read_db(odb.dbDatabase.create(), arguments.database)
    if database is None or database.getChip() is None:
        raise CannotRun(f"{arguments.database} holds no design")
    checker = Checker(database.getChip().getBlock(), settings)
    checker.check_macros()
    checker.check_regions(estimate_final=arguments.revision == "base")
    checker.check_pins()
    checker.check_scan()
    if checker.failures:
        print(f"check_floorplan: {len(checker.failures)} failures")
        return 1
    print("check_floorplan: every target holds")
    return 0


def run(name="check_floorplan", function=main, script=__file__):
    """Runs function in OpenROAD's Python: 1 for a failed target, 2 when it cannot run."""
    global odb
    try:
        import odb
    except ImportError:
        openroad = shutil.which("openroad")
        if openroad is None:
            print(f"{name}: openroad is not installed", file=sys.stderr)
            sys.exit(2)
        os.execv(openroad, [openroad, "-python", "-no_splash", os.path.abspath(script)] + sys.argv[1:])
    try:
        status = function()
    except CannotRun as error:
        print(f"{name}: cannot run: {error}", file=sys.stderr)
        status = 2
    except SystemExit as error:
        status = error.code if isinstance(error.code, int) else 2
    except Exception as error:
        print(f"{name}: cannot run: {type(error).__name__}: {error}", file=sys.stderr)
        status = 2
    sys.stdout.flush()
    sys.stderr.flush()
    # OpenROAD's interpreter turns every sys.exit into status 1, so leave directly.
    os._exit(status)


if __name__ == "__main__":
    run()
