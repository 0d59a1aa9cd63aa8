#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_check.py : hand-off views read back by their tools
# ---------------------------------------------------------------------------
"""Reads every hand-off view of a revision back once and compares the views with each other."""

import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_report  # noqa: E402
from clock_report import CannotRun  # noqa: E402
from sram_pins import number  # noqa: E402

DESIGN = "rohc_gse"
CHECKS = ("lef", "liberty", "netlist", "spef", "sdc", "pins")
VIEWS = {
    "gds":     "rohc_gse.gds",
    "lef":     "rohc_gse.lef",
    "slow":    "rohc_gse_slow.lib",
    "fast":    "rohc_gse_fast.lib",
    "netlist": "rohc_gse.v",
    "spef":    "rohc_gse.spef",
    "sdc":     "rohc_gse.sdc",
    "slow_spef": "rohc_gse_slow.spef",
    "fast_spef": "rohc_gse_fast.spef",
}
NEEDS = {
    "lef":     ("lef", "netlist"),
    "liberty": ("slow", "fast", "netlist", "slow_spef", "fast_spef"),
    "netlist": ("netlist",),
    "spef":    ("netlist", "spef"),
    "sdc":     ("netlist", "sdc"),
    "pins":    ("lef", "gds"),
}
CORNERS = {
    "slow": {"voltage": 1.08, "temperature": 125.0,
             "cells": "sg13g2_stdcell_slow_1p08V_125C", "srams": "slow_1p08V_125C"},
    "fast": {"voltage": 1.32, "temperature": -40.0,
             "cells": "sg13g2_stdcell_fast_1p32V_m40C", "srams": "fast_1p32V_m55C"},
}
# Largest difference between the model's clock-to-output and the flat netlist's
# with the corner's SPEF, in ns. A port's driving cell counted into the model
# (22 ps at fast on the base revision) exceeds it.
FLAT_TOLERANCE = 0.010
CLOCKS = {"core_clk": 8.333, "apb_clk": 20.0}
SUPPLY_PINS = {"VDD", "VSS"}
SRAM_MASTERS = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
                "RM_IHPSG13_2P_512x32_c2_bm_bist")

# Pins timed through the model: a registered output and a registered input of core_clk
TIMED_OUTPUT = "m_axis_tvalid"
TIMED_INPUT = "s_axis_tvalid"


class Result:
    def __init__(self):
        self.failures = 0

    def line(self, passed, check, text):
        if not passed:
            self.failures += 1
        print(f"{'pass' if passed else 'FAIL':<5} {check:<8} {text}")


def sample(names, count=3):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def records(log, tag):
    return [line.split()[1:] for line in log.splitlines() if line.startswith(tag + " ")]


def warnings(log, start, end):
    """OpenSTA and OpenROAD warnings printed between two section markers."""
    text = log.split(start, 1)[-1].split(end, 1)[0]
    return re.findall(r"^(?:\[WARNING [A-Z]+-\d+\]|Warning: )[^\n]*", text, re.M)


# ---------------------------------------------------------------------------
# Abstract in OpenROAD
# ---------------------------------------------------------------------------
ABSTRACT = """
read_lef {{{tech}}}
read_lef {{{lef}}}
set master [[ord::get_db] findMaster {design}]
if {{$master eq "NULL"}} {{
  puts "NO_MACRO"
}} else {{
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts "SIZE [expr {{[$master getWidth] * 1000 / $dbu}}] [expr {{[$master getHeight] * 1000 / $dbu}}]"
  foreach mterm [$master getMTerms] {{
    puts "PIN [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
    foreach mpin [$mterm getMPins] {{
      foreach box [$mpin getGeometry] {{
        set layer [$box getTechLayer]
        if {{$layer eq "NULL"}} continue
        set nanometres {{}}
        foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {{
          lappend nanometres [expr {{$value * 1000 / $dbu}}]
        }}
        puts "BOX [$mterm getName] [$layer getName] $nanometres"
      }}
    }}
  }}
}}
"""


def read_abstract(views, folder):
    platform, _ = clock_report.kit_paths()
    log = clock_report.run_session("abstract", ABSTRACT.format(
        tech=f"{platform}/lef/sg13g2_tech.lef", lef=os.path.abspath(views["lef"]), design=DESIGN), folder)
    if "NO_MACRO" in log:
        raise CannotRun(f"{views['lef']} holds no macro {DESIGN}")
    pins = {name: (direction, use) for name, direction, use in records(log, "PIN")}
    boxes = {}
    for name, layer, *corners in records(log, "BOX"):
        boxes.setdefault(name, []).append((layer, *map(int, corners)))
    size = tuple(int(value) for value in records(log, "SIZE")[0])
    return pins, boxes, size


# ---------------------------------------------------------------------------
# Netlist with the kit's views, then its SDC and SPEF
# ---------------------------------------------------------------------------
NETLIST = """
read_lef {{{platform}/lef/sg13g2_tech.lef}}
read_lef {{{platform}/lef/sg13g2_stdcell.lef}}
foreach master {{{srams}}} {{ read_lef {sram}/lef/$master.lef }}
read_liberty {{{platform}/lib/sg13g2_stdcell_slow_1p08V_125C.lib}}
foreach master {{{srams}}} {{ read_liberty {sram}/lib/${{master}}_slow_1p08V_125C.lib }}
read_verilog {{{netlist}}}
link_design {design}
puts "INSTANCES [llength [[ord::get_db_block] getInsts]]"
foreach bterm [[ord::get_db_block] getBTerms] {{
  puts "PORT [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
}}
"""

NETLIST_SDC = """
puts "SECTION SDC"
read_sdc {{{sdc}}}
puts "SECTION SDC_END"
foreach clock [all_clocks] {{
  puts "CLOCK [get_name $clock] [get_property $clock period] [llength [get_property $clock sources]]"
}}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]
foreach line [split [string trim $report] "\\n"] {{ puts "SETUP $line" }}
"""

NETLIST_SPEF = """
puts "SECTION SPEF"
read_spef {{{spef}}}
puts "SECTION SPEF_END"
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
foreach line [split [string trim $report] "\\n"] {{
  set name [string trim $line]
  if {{[regexp {{^Found (\\d+) (partially )?unannotated}} $name -> count partial]}} {{
    puts "ANNOTATION [expr {{$partial eq "" ? "whole" : "partial"}}] $count"
    continue
  }}
  set pin [get_pins -quiet $name]
  set nets [expr {{$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}}]
  set loads 0
  foreach net $nets {{
    foreach pin [get_pins -quiet -of_objects $net] {{
      if {{[get_property $pin direction] eq "input"}} {{ incr loads }}
    }}
    foreach port [get_ports -quiet -of_objects $net] {{
      if {{[get_property $port direction] eq "output"}} {{ incr loads }}
    }}
  }}
  puts "UNANNOTATED $name $loads"
}}
"""


def read_netlist(views, folder, checks):
    platform, sram_lib = clock_report.kit_paths()
    script = NETLIST.format(platform=platform, sram=os.path.dirname(sram_lib), srams=" ".join(SRAM_MASTERS),
                            netlist=os.path.abspath(views["netlist"]), design=DESIGN)
    if "sdc" in checks:
        script += NETLIST_SDC.format(sdc=os.path.abspath(views["sdc"]))
    if "spef" in checks:
        script += NETLIST_SPEF.format(spef=os.path.abspath(views["spef"]))
    log = clock_report.run_session("netlist", script, folder)
    ports = {name: (direction, use) for name, direction, use in records(log, "PORT")}
    if not ports:
        raise CannotRun(f"{views['netlist']} gives {DESIGN} no ports")
    return log, ports


def check_netlist(result, log, ports):
    instances = int(records(log, "INSTANCES")[0][0])
    result.line(instances > 0, "netlist",
                f"{DESIGN} linked with the kit's LEF and slow Liberty: {instances} instances, {len(ports)} ports")


def check_sdc(result, log):
    found = warnings(log, "SECTION SDC\n", "SECTION SDC_END")
    result.line(not found, "sdc", f"read against the netlist with {len(found)} warnings"
                + (f", first: {found[0]}" if found else ""))
    clocks = {name: float(period) for name, period, _ in records(log, "CLOCK")}
    for name, period in CLOCKS.items():
        seen = clocks.get(name)
        result.line(seen is not None and abs(seen - period) < 0.001, "sdc",
                    f"clock {name} period {seen if seen is not None else 'missing'} ns, {period} expected")
    lines = [" ".join(words) for words in records(log, "SETUP")]
    result.line(not lines, "sdc", "check_setup clean" if not lines else f"check_setup reports {lines[0]}")


def check_spef(result, log):
    found = warnings(log, "SECTION SPEF\n", "SECTION SPEF_END")
    result.line(not found, "spef", f"read against the netlist with {len(found)} warnings"
                + (f", first: {found[0]}" if found else ""))
    counts = {kind: int(count) for kind, count in records(log, "ANNOTATION")}
    if set(counts) != {"whole", "partial"}:
        raise CannotRun("report_parasitic_annotation printed no count of unannotated drivers")
    drivers = {name: int(loads) for name, loads in records(log, "UNANNOTATED")}
    if len(drivers) != counts["whole"] + counts["partial"]:
        raise CannotRun(f"{len(drivers)} unannotated drivers listed, {counts['whole'] + counts['partial']} counted")

    # A driver whose net has no load has no wire to extract.
    loaded = {name for name, loads in drivers.items() if loads}
    result.line(not loaded, "spef", f"{len(loaded)} loaded nets without parasitics"
                + (f" ({sample(loaded)})" if loaded else "")
                + f"; {len(drivers) - len(loaded)} drivers without a load and without a wire")


# ---------------------------------------------------------------------------
# Liberty models in OpenSTA, alone and instantiated in a small top
# ---------------------------------------------------------------------------
BOUNDARY = """
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
foreach port [all_inputs -no_clocks] {{
  set clock [expr {{[string match apb_* [get_full_name $port]] ? "apb_clk" : "core_clk"}}]
  set_input_delay 0.0 -clock $clock $port
}}
foreach port [all_outputs] {{
  set clock [expr {{[string match apb_* [get_full_name $port]] ? "apb_clk" : "core_clk"}}]
  set_output_delay 0.0 -clock $clock $port
}}
set_propagated_clock [all_clocks]
"""

LIBERTY = """
read_liberty {{{lib}}}
puts "LIBRARY [get_name [lindex [get_libs *] 0]]"
puts "CELLS [llength [get_lib_cells */*]]"
read_verilog {{{top}}}
link_design handoff_top
foreach pin [get_pins u_block/*] {{
  puts "LIBPIN [get_property $pin lib_pin_name] [get_property $pin direction]"
}}
""" + BOUNDARY + """
# Arrival at the output port and slack at the model's input pin
set input [get_pins u_block/{input}]
foreach side {{max min}} {{
  set path [find_timing_paths -path_delay $side -to [get_ports {output}]]
  set arrival [expr {{$path eq "" ? "none" : [get_property [lindex [get_property $path points] end] arrival]}}]
  set path [find_timing_paths -path_delay $side -to $input]
  set slack [expr {{$path eq "" ? "none" : [get_property $path slack]}}]
  puts "TIMED $side $arrival $slack"
}}
report_checks -path_delay max -to [get_ports {output}] -digits 3
report_checks -path_delay min -to $input -digits 3
report_checks -path_delay max -to $input -digits 3
"""

# The flat netlist of the block at one corner, with that corner's SPEF and the
# same boundary as the small top: ideal input edges, no output load.
FLAT = """
read_liberty {{{platform}/lib/{cells}.lib}}
foreach master {{{srams}}} {{ read_liberty {sram}/lib/${{master}}_{sram_corner}.lib }}
read_verilog {{{netlist}}}
link_design {design}
puts "SECTION SPEF"
read_spef {{{spef}}}
puts "SECTION SPEF_END"
""" + BOUNDARY + """
foreach side {{max min}} {{
  set path [find_timing_paths -path_delay $side -to [get_ports {output}]]
  puts "FLAT $side [expr {{$path eq "" ? "none" : [get_property [lindex [get_property $path points] end] arrival]}}]"
}}
report_checks -path_delay max -to [get_ports {output}] -digits 3
"""


def write_top(ports, path):
    buses = {}
    for name, (direction, _) in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"direction": direction, "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    lines = [f"module handoff_top ({', '.join(sorted(buses))});"]
    for base, entry in sorted(buses.items()):
        kind = {"INPUT": "input", "OUTPUT": "output"}.get(entry["direction"], "inout")
        width = f" [{max(entry['bits'])}:{min(entry['bits'])}]" if entry["bits"] else ""
        lines.append(f"  {kind}{width} {base};")
    connections = ",\n    ".join(f".{base}({base})" for base in sorted(buses))
    lines += [f"  {DESIGN} u_block (\n    {connections}\n  );", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def worst_arcs(text):
    """{timing type: [(largest table value, pin, related pin)]}, read from the model's text."""
    arcs = {}
    for block in re.split(r"\n    (?=pin\(|bus\()", text):
        name = re.match(r'(?:pin|bus)\("([^"]+)"\)', block)
        if not name:
            continue
        for kind, body in re.findall(r"timing_type\s*:\s*(\w+);(.*?)(?=timing\(\)|\Z)", block, re.S):
            related = re.search(r'related_pin\s*:\s*"(\w+)"', block)
            if kind == "rising_edge":
                # Clock to output at the smallest load of the table
                rows = re.findall(r'cell_(?:rise|fall)\(\w+\)\s*\{\s*index_1\("[^"]+"\);\s*values\("([^"]+)"\)', body)
                values = [float(row.split(",")[0]) for row in rows]
            else:
                values = [float(value) for row in re.findall(r'values\("([^"]+)"\)', body) for value in row.split(",")]
            arcs.setdefault(kind, []).append((max(values, default=0.0), name.group(1),
                                              related.group(1) if related else "-"))
    return arcs


def ns(value):
    return "none" if value is None else f"{value:.3f} ns"


def check_liberty(result, views, folder, ports):
    top = os.path.join(folder, "handoff_top.v")
    write_top(ports, top)
    signal_ports = {name: direction for name, (direction, use) in ports.items() if use == "SIGNAL"}
    arrivals = {}
    for corner, nominal in CORNERS.items():
        path = views[corner]
        text = open(path, errors="replace").read()
        voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
        temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
        condition = (float(voltage.group(1)) if voltage else None, float(temperature.group(1)) if temperature else None)
        result.line(condition == (nominal["voltage"], nominal["temperature"]), "liberty",
                    f"{corner}: nominal {condition[0]} V, {condition[1]} C; "
                    f"{nominal['voltage']} V, {nominal['temperature']} C expected")

        arcs = worst_arcs(text)
        print(f"      {corner} arcs: " + ", ".join(f"{len(found)} {kind}" for kind, found in sorted(arcs.items())))
        for kind in ("rising_edge", "setup_rising", "hold_rising"):
            if arcs.get(kind):
                value, pin, clock = max(arcs[kind])
                print(f"      {corner} largest {kind}: {value:.3f} ns at {pin} from {clock}")
        for clock in CLOCKS:
            block = re.search(rf'pin\("{clock}"\)(.*?)\n    (pin|bus)\(', text, re.S)
            paths = dict(re.findall(r"timing_type\s*:\s*(\w+)_clock_tree_path;.*?values\(\"([-\d.]+)\"\)",
                                    block.group(1), re.S)) if block else {}
            result.line(set(paths) == {"min", "max"}, "liberty",
                        f"{corner}: {clock} insertion in the model {ns(number(paths.get('min', '')))} to "
                        f"{ns(number(paths.get('max', '')))}")

        log = clock_report.run_session(f"liberty_{corner}", LIBERTY.format(
            lib=os.path.abspath(path), top=top, output=TIMED_OUTPUT, input=TIMED_INPUT), folder, tool="sta")
        cells = int(records(log, "CELLS")[0][0])
        result.line(cells == 1, "liberty", f"{corner}: library {records(log, 'LIBRARY')[0][0]} holds {cells} cell")
        pins = {name: direction.upper() for name, direction in records(log, "LIBPIN")}
        supply = set(pins) & SUPPLY_PINS
        missing = set(signal_ports) - set(pins)
        extra = set(pins) - set(signal_ports) - supply
        turned = {name for name in set(pins) & set(signal_ports) if pins[name] != signal_ports[name]}
        result.line(not (missing or extra or turned), "liberty",
                    f"{corner}: {len(pins) - len(supply)} model pins against {len(signal_ports)} netlist ports, "
                    f"supply pins {', '.join(sorted(supply)) or 'none'}"
                    + (f"; missing {sample(missing)}" if missing else "")
                    + (f"; not in the netlist {sample(extra)}" if extra else "")
                    + (f"; other direction {sample(turned)}" if turned else ""))

        timed = {side: (number(arrival), number(slack)) for side, arrival, slack in records(log, "TIMED")}
        (late, setup), (early, hold) = timed["max"], timed["min"]
        result.line(late is not None and early is not None, "liberty",
                    f"{corner}: core_clk to {TIMED_OUTPUT} through the model, late {ns(late)}, early {ns(early)}")
        result.line(setup is not None and hold is not None, "liberty",
                    f"{corner}: {TIMED_INPUT} checked in the model, setup slack {ns(setup)}, hold slack {ns(hold)} "
                    f"at zero input delay")
        arrivals[corner] = late

        # The model against the flat netlist that it was written from
        platform, sram_lib = clock_report.kit_paths()
        log = clock_report.run_session(f"flat_{corner}", FLAT.format(
            platform=platform, cells=nominal["cells"], sram=os.path.dirname(sram_lib),
            srams=" ".join(SRAM_MASTERS), sram_corner=nominal["srams"], netlist=os.path.abspath(views["netlist"]),
            design=DESIGN, spef=os.path.abspath(views[f"{corner}_spef"]), output=TIMED_OUTPUT), folder, tool="sta")
        found = warnings(log, "SECTION SPEF\n", "SECTION SPEF_END")
        result.line(not found, "liberty", f"{corner}: {VIEWS[corner + '_spef']} read against the netlist with "
                    f"{len(found)} warnings" + (f", first: {found[0]}" if found else ""))
        flat = {side: number(arrival) for side, arrival in records(log, "FLAT")}
        if flat.get("max") is None or flat.get("min") is None or late is None or early is None:
            raise CannotRun(f"{corner}: no arrival at {TIMED_OUTPUT} in the flat netlist or the model")
        gap = max(abs(late - flat["max"]), abs(early - flat["min"]))
        result.line(gap <= FLAT_TOLERANCE, "liberty",
                    f"{corner}: model against flat netlist at {TIMED_OUTPUT}, late {ns(late)} / {ns(flat['max'])}, "
                    f"early {ns(early)} / {ns(flat['min'])}, at most {gap * 1000:.1f} ps apart "
                    f"({FLAT_TOLERANCE * 1000:.0f} ps allowed)")

    # A fast model that carries the slow clock-to-output hides hold misses at the top.
    slow, fast = arrivals["slow"], arrivals["fast"]
    result.line(slow is not None and fast is not None and fast < slow, "liberty",
                f"clock to {TIMED_OUTPUT} {ns(fast)} at fast against {ns(slow)} at slow")


# ---------------------------------------------------------------------------
# Abstract against the netlist and the GDS
# ---------------------------------------------------------------------------
def check_lef(result, pins, boxes, ports):
    signal = {name for name, (_, use) in pins.items() if use == "SIGNAL"}
    supply = {use for _, (_, use) in pins.items() if use in ("POWER", "GROUND")}
    netlist = {name for name, (_, use) in ports.items() if use == "SIGNAL"}
    missing = netlist - signal
    extra = signal - netlist
    turned = {name for name in signal & netlist if pins[name][0] != ports[name][0]}
    result.line(not (missing or extra or turned), "lef",
                f"{len(signal)} signal pins against {len(netlist)} netlist ports"
                + (f"; missing {sample(missing)}" if missing else "")
                + (f"; not in the netlist {sample(extra)}" if extra else "")
                + (f"; other direction {sample(turned)}" if turned else ""))
    result.line(supply == {"POWER", "GROUND"}, "lef", f"supply pins: {', '.join(sorted(supply)) or 'none'}")
    empty = {name for name in pins if not boxes.get(name)}
    result.line(not empty, "lef", "every pin has a shape" if not empty else f"pins without a shape: {sample(empty)}")


def layer_map():
    """LEF layer name to its GDS pin and label (layer, datatype), from the kit's stream map."""
    platform, _ = clock_report.kit_paths()
    path = os.path.join(platform, "sg13g2.map")
    if not os.path.isfile(path):
        raise CannotRun(f"no layer map {path}")
    pins, labels = {}, {}
    for line in open(path):
        words = line.split()
        if len(words) == 4 and words[1] == "PIN,LEFPIN":
            pins[words[0]] = (int(words[2]), int(words[3]))
        elif len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
            labels[words[1][:-4]] = (int(words[2]), int(words[3]))
    return pins, labels


def read_gds(path, pin_layers, label_layers):
    try:
        import klayout.db as db
    except ImportError:
        raise CannotRun("the klayout Python module is not installed")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"{path} is unreadable: {error}")
    cell = layout.cell(DESIGN)
    if cell is None:
        raise CannotRun(f"{path} holds no cell {DESIGN}")
    scale = round(layout.dbu * 1000, 6)
    shapes, texts = {}, []
    for name, (layer, datatype) in pin_layers.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if not shape.is_text():
                box = shape.bbox()
                shapes.setdefault(name, set()).add(tuple(round(value * scale)
                                                         for value in (box.left, box.bottom, box.right, box.top)))
    for name, (layer, datatype) in label_layers.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text():
                point = shape.text_pos
                texts.append((shape.text_string, name, round(point.x * scale), round(point.y * scale)))
    box = cell.bbox()
    size = (round(box.width() * scale), round(box.height() * scale))
    return shapes, texts, size


def region(boxes):
    import klayout.db as db
    area = db.Region()
    for box in boxes:
        area.insert(db.Box(*box))
    return area.merged()


def check_pins(result, views, pins, boxes, size):
    pin_layers, label_layers = layer_map()
    shapes, texts, gds_size = read_gds(views["gds"], pin_layers, label_layers)
    result.line(gds_size == size, "pins", f"GDS cell {gds_size[0] / 1000:.2f} x {gds_size[1] / 1000:.2f} um, "
                                          f"abstract {size[0] / 1000:.2f} x {size[1] / 1000:.2f} um")

    # Pin shapes by layer, both ways
    layers = sorted({layer for shapes_of in boxes.values() for layer, *_ in shapes_of} | set(shapes))
    for layer in layers:
        lef = region(box for shapes_of in boxes.values() for name, *box in shapes_of if name == layer)
        gds = region(shapes.get(layer, ()))
        only_lef = lef - gds
        only_gds = gds - lef
        detail = ""
        if not only_lef.is_empty():
            detail += f"; abstract only {only_lef.count()} pieces within {only_lef.bbox()} nm"
        if not only_gds.is_empty():
            detail += f"; GDS only {only_gds.count()} pieces within {only_gds.bbox()} nm"
        result.line(not detail, "pins", f"{layer}: pin shapes differ" + detail if detail
                    else f"{layer}: abstract and GDS pin shapes cover the same area")

    # Labels
    def on_pin(name, layer, x, y):
        return any(box_layer == layer and left <= x <= right and bottom <= y <= top
                   for box_layer, left, bottom, right, top in boxes.get(name, ()))

    unlabelled = {name for name in boxes if not any(text == name and on_pin(name, layer, x, y)
                                                    for text, layer, x, y in texts)}
    result.line(not unlabelled, "pins", f"{len(boxes)} abstract pins labelled in the GDS on their layer and shape"
                if not unlabelled else f"abstract pins without a GDS label on their shape: {sample(unlabelled)}")
    stray = {text for text, layer, x, y in texts if not on_pin(text, layer, x, y)}
    result.line(not stray, "pins", f"{len(texts)} GDS labels, each on a shape of the abstract pin of its name"
                if not stray else f"GDS labels off their abstract pin: {sample(stray)}")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main(arguments):
    checks = arguments.only.split(",") if arguments.only else list(CHECKS)
    unknown = set(checks) - set(CHECKS)
    if unknown:
        raise CannotRun(f"unknown checks {', '.join(sorted(unknown))}; choose from {', '.join(CHECKS)}")
    folder_of_views = arguments.views or os.path.join("build", arguments.revision, "handoff")
    views = {kind: os.path.join(folder_of_views, name) for kind, name in VIEWS.items()}
    needed = sorted({kind for check in checks for kind in NEEDS[check]})
    missing = [views[kind] for kind in needed if not os.path.isfile(views[kind]) or os.path.getsize(views[kind]) == 0]
    if missing:
        raise CannotRun(f"missing views: {', '.join(missing)}")
    for tool in ("openroad", "sta") if "liberty" in checks else ("openroad",):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not installed")
    folder = os.path.abspath(arguments.work)
    os.makedirs(folder, exist_ok=True)
    print(f"handoff_check: {folder_of_views}, checks {', '.join(checks)}")

    result = Result()
    if {"lef", "pins"} & set(checks):
        pins, boxes, size = read_abstract(views, folder)
        print(f"      abstract: {len(pins)} pins, {sum(len(shapes) for shapes in boxes.values())} shapes, "
              f"{size[0] / 1000:.2f} x {size[1] / 1000:.2f} um")
    if {"lef", "liberty", "netlist", "spef", "sdc"} & set(checks):
        log, ports = read_netlist(views, folder, checks)
        check_netlist(result, log, ports)
        if "sdc" in checks:
            check_sdc(result, log)
        if "spef" in checks:
            check_spef(result, log)
        if "lef" in checks:
            check_lef(result, pins, boxes, ports)
        if "liberty" in checks:
            check_liberty(result, views, folder, ports)
    if "pins" in checks:
        check_pins(result, views, pins, boxes, size)

    if result.failures:
        print(f"FAIL  overall  {result.failures} mismatches")
        return 1
    print("pass  overall  every view read back and agrees")
    return 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--revision", default="base", choices=("base", "final"))
    parser.add_argument("--views", help="folder of the views, instead of build/REVISION/handoff")
    parser.add_argument("--only", help="comma-separated checks of " + ", ".join(CHECKS))
    parser.add_argument("--work", default=None)
    options = parser.parse_args()
    options.work = options.work or os.path.join("build", "checks", "handoff", options.revision)
    clock_report.entry("handoff_check", lambda: main(options))
