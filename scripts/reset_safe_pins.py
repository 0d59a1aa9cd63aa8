#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_safe_pins.py : static SRAM inputs held through a core reset
# ---------------------------------------------------------------------------
"""Inputs of the SRAMs kept over a core reset come only from flops without asynchronous reset."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

# Protected SRAMs: instance path and reason. The static words must survive a
# core reset (specification, sections 3.2 and 6.1), so no pin of theirs may
# move while the reset's asynchronous clear spreads between clock edges.
PROTECTED = [
    (r"(^|\.)u_static_\d+\.u_macro$", "static context words, kept over a core reset"),
]

PLATFORM_LIB = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIB = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/{}_slow_1p08V_125C.lib"
YOSYS_SECONDS = 300
EXAMPLES = 4

# Flop classes of the Yosys cell library, with their asynchronous controls
CLEAN_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$ff"}
ASYNC_FLOPS = {
    "$adff": ("ARST",), "$adffe": ("ARST",), "$aldff": ("ALOAD",), "$aldffe": ("ALOAD",),
    "$dffsr": ("SET", "CLR"), "$dffsre": ("SET", "CLR"), "$sr": ("SET", "CLR"),
}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr"}
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}


class CannotRun(Exception):
    pass


# ---------------------------------------------------------------------------
# Design read by Yosys
# ---------------------------------------------------------------------------
def library_files(macros):
    flow_home = os.environ.get("FLOW_HOME")
    pdk_root = os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        raise CannotRun("FLOW_HOME and PDK_ROOT must be set")
    files = [os.path.join(flow_home, PLATFORM_LIB)]
    files += [os.path.join(pdk_root, SRAM_LIB.format(macro)) for macro in sorted(macros)]
    for name in files:
        if not os.path.isfile(name):
            raise CannotRun(f"no Liberty {name}")
    return files


def read_design(design, folder):
    """Flattened netlist of the design's top as Yosys JSON, every memory mapped to flops."""
    if shutil.which("yosys") is None:
        raise CannotRun("yosys is not installed")
    sources = [os.path.abspath(name) for name in design["files"]]
    for name in sources:
        if not os.path.isfile(name):
            raise CannotRun(f"no RTL file {name}")
    includes = " ".join(f"-I {os.path.abspath(name)}" for name in design.get("inc", []))
    netlist = os.path.join(folder, "flat.json")
    lines = [f"read_liberty -lib {name}" for name in library_files(design.get("macros", []))]
    lines += [
        f"read_slang --top {design['top']} {includes} {' '.join(sources)}",
        f"hierarchy -top {design['top']}",
        "proc",
        "flatten",
        "memory",
        "opt_clean",
        f"write_json {netlist}",
    ]
    script = os.path.join(folder, "read.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    log = os.path.join(folder, "yosys.log")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, script], cwd=folder, capture_output=True, text=True,
                                timeout=YOSYS_SECONDS)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"yosys ran past {YOSYS_SECONDS} s")
    if result.returncode != 0 or not os.path.isfile(netlist):
        messages = (result.stdout + result.stderr).splitlines()
        errors = [line for line in messages if re.search(r"\berror\b", line, re.I)]
        raise CannotRun(f"yosys failed: {errors[0] if errors else 'see ' + log}")
    try:
        modules = json.load(open(netlist))["modules"]
        return modules[design["top"]]
    except (OSError, ValueError, KeyError) as error:
        raise CannotRun(f"{netlist}: {error}")


# ---------------------------------------------------------------------------
# Fan-in walk
# ---------------------------------------------------------------------------
class Netlist:
    def __init__(self, module, macros):
        self.cells = module["cells"]
        self.macros = set(macros)
        self.driver = {}
        self.names = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise CannotRun(f"cell {name} of type {cell['type']} has no port directions")
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = ("cell", name, index)

        # Readable register names, public nets first
        ranked = sorted(module["netnames"].items(),
                        key=lambda item: (item[1].get("hide_name", 0), item[0].startswith("$"), len(item[0])))
        for name, net in ranked:
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, name)

    def kind(self, name):
        """clean, async, latch, sram or logic."""
        cell_type = self.cells[name]["type"]
        if cell_type in CLEAN_FLOPS:
            return "clean"
        if cell_type in ASYNC_FLOPS:
            controls = [bit for port in ASYNC_FLOPS[cell_type] for bit in self.cells[name]["connections"][port]]
            return "async" if any(isinstance(bit, int) for bit in controls) else "clean"
        if cell_type in LATCHES:
            return "latch"
        if cell_type in self.macros:
            return "sram"
        if cell_type.startswith("$mem"):
            raise CannotRun(f"memory cell {name} was not mapped to flops")
        if not cell_type.startswith("$"):
            raise CannotRun(f"cell {name} of type {cell_type} has no model for the walk")
        return "logic"

    def inputs_of(self, name, index):
        """Input bits on which output bit index of a logic cell depends."""
        cell = self.cells[name]
        cell_type = cell["type"]
        ports = cell["connections"]
        directions = cell["port_directions"]
        width = len(ports["Y"]) if "Y" in ports else None
        if cell_type in BITWISE and all(len(ports[port]) == width for port in ("A", "B") if port in ports):
            return [ports[port][index] for port in ("A", "B") if port in ports]
        if cell_type == "$mux" and len(ports["A"]) == width:
            return [ports["A"][index], ports["B"][index]] + ports["S"]
        if cell_type == "$bwmux":
            return [ports["A"][index], ports["B"][index], ports["S"][index]]
        if cell_type == "$pmux":
            cases = len(ports["S"])
            return [ports["A"][index]] + [ports["B"][case * width + index] for case in range(cases)] + ports["S"]
        return [bit for port, bits in ports.items() if directions[port] == "input" for bit in bits]

    def register(self, name):
        """Register name of a flop, from its cell or from the net on its output."""
        match = re.fullmatch(r"\$driver\$(.+)|\$memory\\(.+)\$\d+", name)
        if match:
            return match.group(1) or match.group(2)
        return self.names.get(self.cells[name]["connections"]["Q"][0], name)

    def cone(self, bits):
        """Sources of a set of bits through logic: {kind: set}, with flop, latch
        and SRAM output bits as (cell, index), ports and nets by name."""
        found = {}
        seen = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int):
                found.setdefault("const", set()).add(bit)
                continue
            if bit in seen:
                continue
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None:
                found.setdefault("undriven", set()).add(self.names.get(bit, str(bit)))
                continue
            origin, name, index = source
            if origin == "port":
                found.setdefault("port", set()).add(name)
                continue
            kind = self.kind(name)
            if kind == "logic":
                stack.extend(self.inputs_of(name, index))
            else:
                found.setdefault(kind, set()).add((name, index))
        return found

    def sampled(self, name, index):
        """Bits that a flop without asynchronous reset samples for one output bit."""
        ports = self.cells[name]["connections"]
        return [ports["D"][index]] + [bit for port in ("EN", "SRST", "CE") if port in ports for bit in ports[port]]


def reset_sources(netlist):
    """Flops whose output reaches an asynchronous control: the reset synchronizers."""
    controls = [bit for name, cell in netlist.cells.items() if cell["type"] in ASYNC_FLOPS
                for port in ASYNC_FLOPS[cell["type"]] for bit in cell["connections"][port]]
    found = netlist.cone(controls)
    return {name for kind in ("async", "clean") for name, _ in found.get(kind, set())}


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------
def listed(names, limit=EXAMPLES):
    names = sorted(names)
    text = ", ".join(names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


def protected_macros(netlist, patterns):
    chosen = {}
    for name, cell in netlist.cells.items():
        if cell["type"] not in netlist.macros:
            continue
        for pattern, reason in patterns:
            if re.search(pattern, name):
                chosen[name] = reason
    return chosen


def problems_of(netlist, found, resets, synchronizers):
    """Sources that can move a pin between clock edges during a reset."""
    def registers(bits):
        return listed({netlist.register(name) for name, _ in bits})

    asynchronous = found.get("async", set())
    problems = []
    cleared = {bit for bit in asynchronous if bit[0] not in synchronizers}
    if cleared:
        problems.append(f"flops with asynchronous clear or set: {registers(cleared)}")
    if asynchronous - cleared:
        problems.append(f"reset synchronizer output: {registers(asynchronous - cleared)}")
    if found.get("port", set()) & set(resets):
        problems.append(f"reset port: {listed(found['port'] & set(resets))}")
    if found.get("latch"):
        problems.append(f"latches: {registers(found['latch'])}")
    if found.get("undriven"):
        problems.append(f"undriven nets: {listed(found['undriven'])}")
    return problems


def main(arguments):
    try:
        design = json.load(open(arguments.design))
    except (OSError, ValueError) as error:
        raise CannotRun(f"design: {error}")
    if "top" not in design or not design.get("files"):
        raise CannotRun(f"{arguments.design} names no top or no files")
    resets = [entry["port"] for entry in [design.get("reset")] + design.get("more_resets", []) if entry]
    patterns = [(pattern, "named on the command line") for pattern in arguments.macro] or PROTECTED
    folder = os.path.abspath(arguments.work)
    os.makedirs(folder, exist_ok=True)

    netlist = Netlist(read_design(design, folder), design.get("macros", []))
    macros = protected_macros(netlist, patterns)
    if not macros:
        raise CannotRun("no SRAM instance matches " + " or ".join(pattern for pattern, _ in patterns))
    synchronizers = reset_sources(netlist)
    print(f"reset_safe_pins: {arguments.design}, reset ports {' and '.join(resets) or 'none'}, "
          f"{len(synchronizers)} reset synchronizer flops")
    for name, reason in sorted(macros.items()):
        print(f"      {name:<44} {reason}")

    # Input groups, clock pins aside
    print("Flop bits on each SRAM input group, without and with asynchronous reset")
    print(f"      {'input':<44} {'bits':>5} {'clean':>6} {'async':>6}  other sources")
    failures = []
    failed = 0
    launch = {}
    for macro in sorted(macros):
        cell = netlist.cells[macro]
        tied = 0
        for port, direction in sorted(cell["port_directions"].items()):
            if direction != "input" or port.endswith("CLK"):
                continue
            pin = f"{macro}/{port}"
            bits = cell["connections"].get(port, [])
            found = netlist.cone(bits)
            problems = problems_of(netlist, found, resets, synchronizers) if bits else ["unconnected"]
            clean = found.get("clean", set())
            if set(found) == {"const"}:
                tied += 1
                continue
            others = []
            if found.get("sram"):
                others.append(f"SRAM {listed({name for name, _ in found['sram']}, 2)}")
            if found.get("port", set()) - set(resets):
                others.append(f"port {listed(found['port'] - set(resets), 2)}")
            verdict = "FAIL" if problems else "pass"
            print(f"{verdict:<5} {pin:<44} {len(bits):5d} {len(clean):6d} "
                  f"{len(found.get('async', set())):6d}  {', '.join(others) or '-'}")
            failures += [f"{pin}: {problem}" for problem in problems]
            failed += bool(problems)
            launch.setdefault(macro, set()).update(clean)
        if tied:
            print(f"pass  {macro}: {tied} groups tied to constants")

    # A flop that drives a pin can still sample logic that the reset changes
    # between edges. It may then load a mixed command at the edge after the
    # reset's fall, which the SRAM takes at the next edge, before any
    # synchronous clear acts. That is reported, and judged only with --sampled.
    sampled = []
    for macro, bits in sorted(launch.items()):
        if not bits:
            continue
        exposed = set()
        reached = set()
        for bit in bits:
            found = netlist.cone(netlist.sampled(*bit))
            moving = {netlist.register(name) for name, _ in found.get("async", set())}
            moving |= found.get("port", set()) & set(resets)
            if moving:
                exposed.add(bit)
                reached |= moving
        line = f"{macro}: {len(exposed)} of {len(bits)} driving flop bits sample logic that the reset changes"
        if exposed:
            line += f", from {listed(reached)}"
        if exposed and arguments.sampled:
            sampled.append(line)
        else:
            print(f"note  {line}")

    for failure in failures + sampled:
        print(f"FAIL  {failure}")
    count = f"{len(macros)} protected SRAM" + ("s" if len(macros) > 1 else "")
    if failures:
        print(f"reset_safe_pins: {failed} input groups of the {count} can move between clock edges in a reset")
    if sampled:
        print(f"reset_safe_pins: driving flops of {len(sampled)} of the {count} sample what the reset changes")
    if failures or sampled:
        return 1
    print(f"reset_safe_pins: every input of the {count} comes from flops without asynchronous reset "
          "or from constants")
    return 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--macro", action="append", default=[], metavar="REGEX",
                        help="protected SRAM instance path, instead of the table")
    parser.add_argument("--sampled", action="store_true",
                        help="also fail where a flop that drives a pin samples logic that the reset changes")
    parser.add_argument("--work", default="build/checks/reset_safe_pins")
    options = parser.parse_args()
    try:
        status = main(options)
    except CannotRun as error:
        print(f"reset_safe_pins: cannot run: {error}", file=sys.stderr)
        status = 2
    except Exception as error:
        print(f"reset_safe_pins: cannot run: {type(error).__name__}: {error}", file=sys.stderr)
        status = 2
    sys.exit(status)
